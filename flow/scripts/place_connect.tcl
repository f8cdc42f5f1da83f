# Buffers from repair and the scan swap join the supply nets before the
# placed database is written.
global_connect
