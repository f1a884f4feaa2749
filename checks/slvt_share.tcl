# SLVT instances over all standard-cell instances (taps, fill and decap aside).
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/rosefish_cre/3_2_scan_stitch.odb"}]
set limit 35.0

if {[catch {read_db $database} message]} {
  puts "FAIL slvt_share: cannot read $database: $message"
  puts "0 passed, 1 failed"
  exit 1
}
set total 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr total
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
if {$total == 0} {
  puts "FAIL slvt_share: no standard cells in $database"
  puts "0 passed, 1 failed"
  exit 1
}
set share [expr {100.0 * $slvt / $total}]
set line [format "slvt_share: %d of %d instances (%.1f%%, at most %.0f%%) in %s" $slvt $total $share $limit $database]
if {$share > $limit} {
  puts "FAIL $line"
  puts "0 passed, 1 failed"
  exit 1
}
puts "PASS $line"
puts "1 passed, 0 failed"
