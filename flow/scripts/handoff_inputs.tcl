set root $::env(HANDOFF_ROOT)
set revision $::env(HANDOFF_REVISION)
set suffix [dict get {a "" b -b} $revision]
set missing {}

proc read_file {path} {
  set channel [open $path]
  set text [string trim [read $channel]]
  close $channel
  return $text
}

# EXTRACTION RULES
# Each level ships one SPEF for every timing corner, which holds only while
# the platform's extraction rules carry a single model.
set rules_file $::env(HANDOFF_RCX_RULES)
if {![file isfile $rules_file]} {
  lappend missing "extraction rules $rules_file"
} elseif {![regexp -line {^DensityRate\s+(\d+)} [read_file $rules_file] -> models]} {
  lappend missing "a DensityRate line in $rules_file"
} elseif {$models != 1} {
  lappend missing "one extraction model in $rules_file (it has $models, so each corner needs its own SPEF)"
}

# FINAL RESULTS
# The files are taken from the final stage of each level. Its stamp is
# removed while the stage runs and written after its results, so a final
# result newer than the stamp was not written by the stamped run.
set stamps {}
dict for {level stages} $::env(HANDOFF_STAGES) {
  set name $level$suffix
  set flow $root/build/flow/$name
  if {![file isdirectory $flow]} {
    lappend missing "$name: not built (no $flow)"
    continue
  }
  foreach stage $stages {
    set stamp $flow/stamps/$stage.sha
    dict set stamps $level $stage [expr {[file isfile $stamp] ? [read_file $stamp] : ""}]
  }
  set final $flow/stamps/final.sha
  if {![file isfile $final]} {
    lappend missing "$name: the final stage has no stamp, so its run is under way or stopped"
  }
  set results $flow/results/asap7/$level/base
  foreach file {6_final.gds 6_final.v 6_final.odb 6_final.spef} {
    if {![file isfile $results/$file]} {
      lappend missing "$name: $results/$file"
    } elseif {[file isfile $final] && [file mtime $results/$file] > [file mtime $final]} {
      lappend missing "$name: $results/$file is newer than the final stage's stamp"
    }
  }

  # Slice views
  if {$level ne "rob_slice"} continue
  set views $flow/views
  foreach file {rob_slice.lef rob_slice_slow.lib rob_slice_typical.lib rob_slice_fast.lib source.txt} {
    if {![file isfile $views/$file]} {
      lappend missing "$name: $views/$file"
    } elseif {[file isfile $results/6_final.odb] && [file mtime $views/$file] < [file mtime $results/6_final.odb]} {
      lappend missing "$name: $views/$file is older than 6_final.odb (make flow-abstract LEVEL=rob_slice ROB_VARIANT=$revision)"
    }
  }
  if {[file isfile $views/source.txt] && [file normalize [read_file $views/source.txt]] ne [file normalize $results/6_final.odb]} {
    lappend missing "$name: views written from [read_file $views/source.txt], not from $results/6_final.odb"
  }
}

# The top is built on the slice's views (keyed at its synthesis) and merges
# the slice's GDS (keyed at its final stage), so both stages' keys must
# equal their stamps: the top then stands on the views and GDS as they are
# now. The keys are of content, so views written again unchanged (as make
# signoff does) keep the top.
foreach stage {synth final} {
  set stamp $root/build/flow/rob_top$suffix/stamps/$stage.sha
  if {![file isfile $stamp]} continue
  if {[catch {exec env MAKEFLAGS= make --no-print-directory -s -C $root -f mk/flow.mk flow-stage-hash \
      FLOW_STAGE=$stage LEVEL=rob_top ROB_VARIANT=$revision} key]} {
    lappend missing "rob_top$suffix: the $stage stage's key could not be computed ($key)"
  } elseif {[string trim $key] ne [read_file $stamp]} {
    lappend missing "rob_top$suffix: the $stage stage's key is not its stamp, so the top does not stand on the slice's present views and GDS"
  }
}

if {[llength $missing]} {
  puts "handoff $revision: missing"
  foreach item $missing {
    puts "  $item"
  }
  exit 1
}

# The manifest reports these stamps and fails if the final ones change.
set channel [open $::env(HANDOFF_STAMPS) w]
puts $channel $stamps
close $channel
puts "handoff $revision: the final results of every level are in place"
