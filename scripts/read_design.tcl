# Design reader for the own checks

# Read a database, a DEF or a netlist, the last two with the kit's views
proc read_design {path {top roc_chip}} {
  if {[file extension $path] == ".odb"} {
    read_db $path
    return
  }
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
  set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
  read_lef $platform/sg13g2_tech.lef
  read_lef $platform/sg13g2_stdcell.lef
  read_lef $platform/sg13g2_io.lef
  read_lef $platform/bondpad_70x70.lef
  read_lef $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
  read_lef $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
  if {[file extension $path] == ".def"} {
    read_def $path
  } else {
    read_verilog $path
    link_design $top
  }
}
