# An SRAM left movable and half outside the core, with its supplies connected.
read_lef $::env(PLATFORM_DIR)/lef/fakeram_256x128.lef
set block [ord::get_db_block]
set sram [odb::dbInst_create $block [[ord::get_db] findMaster fakeram_256x128] bad_sram]
$sram setLocation [ord::microns_to_dbu -8.0] [ord::microns_to_dbu 4.0]
$sram setPlacementStatus PLACED
global_connect
