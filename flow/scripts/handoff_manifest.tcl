set root $::env(HANDOFF_ROOT)
set revision $::env(HANDOFF_REVISION)
set suffix [dict get {a "" b -b} $revision]
set folder $::env(HANDOFF_DIR)
set logs $::env(HANDOFF_LOGS)
foreach var {MAKEFLAGS MFLAGS MAKELEVEL} {
  unset -nocomplain ::env($var)
}
set ::env(GIT_OPTIONAL_LOCKS) 0

proc read_file {path} {
  set channel [open $path]
  set text [string trim [read $channel]]
  close $channel
  return $text
}

proc figures {log} {
  if {![file isfile $log] || ![regexp -line {^HANDOFF figures setup (\S+) hold (\S+)$} [read_file $log] -> setup hold]} {
    error "handoff_manifest: no figures in $log"
  }
  return [list $setup $hold]
}

set lines {}
set title "Hand-off views, rev [string toupper $revision]"
lappend lines $title [string repeat = [string length $title]] ""

# CHECKOUT
set commit [exec git -C $root rev-parse HEAD]
set changes [split [exec git -C $root status --porcelain] \n]
lappend lines "Written by ``make handoff`` on [clock format [clock seconds] -format {%Y-%m-%d %H:%M} -gmt 1] UTC\
  in a checkout at commit ``$commit``."
if {![llength $changes]} {
  lappend lines "The tree was clean." ""
} else {
  lappend lines "The tree was not clean, with [llength $changes] files changed or untracked:" "" "::" ""
  foreach change $changes {
    lappend lines "  $change"
  }
  lappend lines ""
}

# FLOW RUNS
# Stamps as the hand-off found them. A final stamp that changed since then
# means that the level was rebuilt under the hand-off.
set stamps [read_file $::env(HANDOFF_STAMPS)]
lappend lines "Flow runs" "---------" ""
lappend lines "Each level comes from the final stage of its flow run, named by that stage's key. The last column\
  compares every stage's key with the key that this checkout's inputs give."
lappend lines "" "=========== ================================================================ ===================================" \
  "level       final stage key                                                  stage keys" \
  "=========== ================================================================ ==================================="
dict for {level stages} $::env(HANDOFF_STAGES) {
  set flow $root/build/flow/$level$suffix
  set final [dict get $stamps $level final]
  if {![file isfile $flow/stamps/final.sha] || [read_file $flow/stamps/final.sha] ne $final} {
    error "handoff_manifest: the final stage of $level$suffix was stamped again during the hand-off"
  }
  set state "match the checkout"
  foreach stage $stages {
    set old [dict get $stamps $level $stage]
    if {$old eq ""} {
      set state "$stage unstamped (a later run stopped or under way)"
      break
    }
    set key [exec -ignorestderr make -s --no-print-directory -C $root -f mk/flow.mk flow-stage-hash \
      FLOW_STAGE=$stage LEVEL=$level ROB_VARIANT=$revision]
    if {$key ne $old} {
      set state "differ from the checkout from $stage on"
      break
    }
  }
  lappend lines [format "%-11s %-64s %s" $level$suffix $final $state]
}
lappend lines "=========== ================================================================ ===================================" ""

# PARASITICS
set rules [file tail $::env(HANDOFF_RCX_RULES)]
lappend lines "Parasitics" "----------" ""
lappend lines "ASAP7 has one extraction rule set, the platform's ``$rules`` (one density model), and\
  the flow's wire estimates before routing come from ``flow/scripts/set_rc.tcl``. Each level's SPEF is\
  therefore written once and serves the timing corners SS, TT and FF." ""

# CONSTRAINTS
lappend lines "Constraints" "-----------" ""
lappend lines "Each SDC was written by OpenROAD's ``write_sdc`` in a session that read the level's final database,\
  the corner's Liberty, the SPEF and the mode SDC with the clock tree built and propagated clocks. It sources no\
  file, and its port delays are numbers counted from the clock arrival at the named reference register, the\
  register nearest the mean arrival at that corner. The files of one mode therefore differ only in those\
  reference pins. Worst slack in ps, read by OpenROAD with the mode SDC and by OpenSTA with the written SDC on\
  the delivered netlist and SPEF:"
lappend lines "" "=========== ===== ====== ============ ============ =========== ===========" \
  "level       mode  corner setup (mode) setup (SDC)  hold (mode) hold (SDC)" \
  "=========== ===== ====== ============ ============ =========== ==========="
foreach level [dict keys $::env(HANDOFF_STAGES)] {
  foreach mode $::env(HANDOFF_MODES) {
    foreach corner $::env(HANDOFF_CORNERS) {
      lassign [figures $logs/write_${level}_${mode}_$corner.log] mode_setup mode_hold
      lassign [figures $logs/read_${level}_${mode}_$corner.log] sdc_setup sdc_hold
      lappend lines [format "%-11s %-5s %-6s %12s %12s %11s %11s" $level$suffix $mode $corner \
        $mode_setup $sdc_setup $mode_hold $sdc_hold]
    }
  }
}
lappend lines "=========== ===== ====== ============ ============ =========== ===========" ""

lappend lines "Mean clock arrival at the registers in ps, from the clock pin, as the func sessions read it:"
lappend lines "" "=========== ====== ========= =========" \
  "level       corner clk       ring_clk" \
  "=========== ====== ========= ========="
foreach level [dict keys $::env(HANDOFF_STAGES)] {
  foreach corner $::env(HANDOFF_CORNERS) {
    set log [read_file $logs/write_${level}_func_$corner.log]
    set row [format "%-11s %-6s" $level$suffix $corner]
    foreach clock {clk ring_clk} {
      if {![regexp -line "^HANDOFF arrival $clock (\\S+)\$" $log -> arrival]} {
        error "handoff_manifest: no $clock arrival in $logs/write_${level}_func_$corner.log"
      }
      append row [format " %9s" $arrival]
    }
    lappend lines $row
  }
}
lappend lines "=========== ====== ========= =========" ""

# FILES
lappend lines "Files" "-----" ""
lappend lines "SHA-256 of every file, as ``sha256sum`` prints it in this folder:" "" "::" ""
set files {}
foreach level [dict keys $::env(HANDOFF_STAGES)] {
  foreach path [lsort [glob -directory $folder/$level -type f *]] {
    lappend files $level/[file tail $path]
  }
}
cd $folder
foreach line [split [exec sha256sum {*}$files] \n] {
  lappend lines "  $line"
}
lappend lines ""

set channel [open $folder/MANIFEST.rst w]
puts -nonewline $channel [join $lines \n]
close $channel
puts "handoff $revision: [llength $files] files in $folder/MANIFEST.rst"
