# ORFS synthesis with clock gates inferred on the always-on clk
yosys -import

# Clock gates ahead of flop mapping
# The ORFS script runs unchanged and calls this in place of dfflibmap. The
# clockgate pass only works on whole modules, so we first strip the enable
# from every flop that is not on clk (the root-gated branches and the SPI
# clock), which leaves only the always-on enable flops for it to gate. Groups
# under four flops keep their enable. SCE is tied low here and joined to
# scan_en ahead of the floorplan (flow/scan_and_size.tcl).
rename dfflibmap orfs_dfflibmap
proc dfflibmap {args} {
  dffunmap -ce-only c:* w:clk %co1 %d
  clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 4
  orfs_dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
