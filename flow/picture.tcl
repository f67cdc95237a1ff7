# Picture of a layout from its DEF, at PICTURE_RESOLUTION um a pixel

set kit $::env(KIT)
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $::env(SRAM_LEF)
read_def $::env(FLOW_DIR)/$::env(PICTURE_STAGE).def
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 2.0}]
save_image -resolution $resolution -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} $::env(FLOW_DIR)/$::env(PICTURE_STAGE).png
