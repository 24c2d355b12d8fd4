# A broken floorplan for the floorplan check: square core, a regfile turned R90 against the west edge,
# flit pins on the wrong edge and layer, no supply mesh and no scan chains.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip coquille_rtr]
$block setDieArea [odb::new_Rect 0 0 60000 60000]
set site [[[$db findMaster TAPCELL_ASAP7_75t_L] getLib] findSite asap7sc7p5t]
for {set row 0} {$row < 200} {incr row} {
  odb::dbRow_create $block ROW_$row $site 2160 [expr {2160 + 270 * $row}] [expr {$row % 2 ? "MX" : "R0"}] HORIZONTAL 1030 54
}
source $::env(MAKE_TRACKS)

set regfile [odb::dbInst_create $block [$db findMaster fakeregfile_64x64] {g_port[1].u_input_port.u_buffer.u_ram_lo}]
$regfile setOrient R90
$regfile setLocation 2160 2160
$regfile setPlacementStatus FIRM

proc pin {name direction layer box} {
  set net [odb::dbNet_create $::block $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType $direction
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[$::db getTech] findLayer $layer] {*}$box
  $bpin setPlacementStatus PLACED
}
pin {xp_in_flit[0]} INPUT M4 {0 29988 300 30012}
pin {xn_out_flit[0]} OUTPUT M7 {30000 59700 30032 60000}
pin {scan_in[0]} INPUT M7 {20000 0 20032 300}
pin {scan_out[0]} OUTPUT M7 {22000 0 22032 300}
pin scan_en INPUT M7 {24000 0 24032 300}
odb::dbNet_create $block VDD
odb::dbNet_create $block VSS

write_db $::env(CHECK_DESIGN)
