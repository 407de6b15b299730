source flow/setup.tcl
read_db $build_dir/3_scan.odb

set ::scan_enable_free 1
if {![catch {read_constraints tests/cases/unmatched.sdc} message]} {
  puts "an unmatched constraint was read without error"
  exit 1
}
if {![string match *FLW-0002* $message]} {
  puts "unexpected failure: $message"
  exit 1
}
puts "unmatched constraint refused: $message"
