# Scan flops go into the synthesized database before any SDC names their pins
read_db $::env(SCAN_DB)
source scripts/scan_replace.tcl

# Left untouched when already swapped, so that later stages stay up to date
if {$replaced > 0} {
  write_db $::env(SCAN_DB)
}
