# Layout picture of a placed level: DEF_IN, PNG_OUT, optional BLOCK_LEF and RESOLUTION.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
if {[info exists ::env(BLOCK_LEF)] && $::env(BLOCK_LEF) ne ""} {
    read_lef $::env(BLOCK_LEF)
}
read_def $::env(DEF_IN)
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 4.0}]
save_image -resolution $resolution $::env(PNG_OUT)
