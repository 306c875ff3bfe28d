# Replace every DFFHQN flop by the SDFH scan flop of the same drive

set block [ord::get_db_block]
set db [ord::get_db]

# SI and SE join the scan chains once the cells are placed. Until then SE
# takes scan_en and SI takes the flop's own QN, a chain of one flop.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 1 "scan_replace: no scan_en net in [$block getName]"
}

set replaced 0
set kept 0
foreach flop [$block getInsts] {
  set master_name [[$flop getMaster] getName]
  if {[string match DFFASRHQN* $master_name]} {
    incr kept
    continue
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 2 "scan_replace: no SDFHx${drive}_ASAP7_75t_$vt for [$flop getName]"
  }

  set name [$flop getName]
  set clock_net [[$flop findITerm CLK] getNet]
  set data_net [[$flop findITerm D] getNet]
  set output_net [[$flop findITerm QN] getNet]
  if {$output_net eq "NULL"} {
    set output_net [odb::dbNet_create $block "${name}_scan_qn"]
  }

  $flop rename "${name}_plain"
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $flop

  [$scan_flop findITerm CLK] connect $clock_net
  [$scan_flop findITerm D] connect $data_net
  [$scan_flop findITerm QN] connect $output_net
  [$scan_flop findITerm SI] connect $output_net
  [$scan_flop findITerm SE] connect $scan_enable
  incr replaced
}

utl::info FLW 3 "scan_replace: $replaced flops replaced by SDFH, $kept reset synchronizer flops kept"
