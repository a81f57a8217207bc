# ===========================================================================
# scan.tcl : replace every plain flop by its scan flop
# ===========================================================================

# SDFH has the pins of DFFHQN plus SE and SI, so each flop is rebuilt under
# its own name.  SE joins scan_en, and SI takes the flop's own D until the
# chains are stitched, so that no input floats.
set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if { $scan_enable eq "NULL" } {
  utl::error FLW 921 "net scan_en not found"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour] } {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if { $scan_master eq "NULL" } {
    utl::error FLW 922 "no scan flop for $master_name"
  }

  set name      [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net  [[$inst findITerm D] getNet]
  set out_net   [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  [$scan_inst findITerm CLK] connect $clock_net
  [$scan_inst findITerm D]   connect $data_net
  [$scan_inst findITerm SI]  connect $data_net
  [$scan_inst findITerm SE]  connect $scan_enable
  if { $out_net ne "NULL" } {
    [$scan_inst findITerm QN] connect $out_net
  }
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  if { [regexp {^(DFF|ASYNC_DFF|DHL|DLL|SDFL)} [[$inst getMaster] getName]] } {
    incr plain
  }
}
utl::info FLW 923 "$swapped flops replaced by scan flops, $plain other sequential cells"
