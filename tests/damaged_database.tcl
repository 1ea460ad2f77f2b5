# Opening shared by the tests on damaged copies of a database: the level's settings (LEVEL, by
# default gxb_slice), the kit's and the macros' LEFs and the database that DATABASE names
set level gxb_slice
if {[info exists ::env(LEVEL)]} {
  set level $::env(LEVEL)
}
source flow/platform.tcl
source flow/config/$level.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macros {
  read_lef $macro_lef($macro)
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set db [ord::get_db]
set failures 0
