source [file join [file dirname [info script]] settings.tcl]

read_db $results_dir/2_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
  error "no net $scan_enable_port for the scan enables"
}

# SWAP
# The scan flop of the same drive takes the old flop's name and nets. SE and SI
# are both tied to scan_en until the chains are stitched after placement: the
# flop then loads D in functional mode, no tie cells come in that the stitch
# would remove, and placement sees the enable's real fan-out.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp $scan_flop_pattern [[$inst getMaster] getName] -> drive suffix]} {
    continue
  }
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$suffix] ${name}_scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}
puts "$swapped flops swapped for scan flops"

global_connect

write_db $results_dir/3_scan.odb
write_def $results_dir/3_scan.def
