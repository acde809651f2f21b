# Verilog copy of the synthesized netlist for the smoke test, run as: yosys -c tb/netlist/netlist_write.tcl
# Inputs come from the environment: NETLIST_JSON, NETLIST_VERILOG, and NETLIST_PLANT,
# a wire bit of the top level to tie to 0 (empty for the netlist as built).
yosys -import

yosys read_json $::env(NETLIST_JSON)
yosys delete t:\$scopeinfo

# The PLL and DDR models know only the settings that the design uses. The
# rest are synthesis defaults, checked here and then removed, because the
# models do not declare them.
yosys select -assert-count 3 t:EHXPLLL r:CLKOS_ENABLE=DISABLED %i r:CLKOS2_ENABLE=DISABLED %i \
  r:CLKOS3_ENABLE=DISABLED %i r:CLKOP_TRIM_DELAY=0 %i r:CLKOS_TRIM_DELAY=0 %i r:DPHASE_SOURCE=DISABLED %i \
  r:PLLRST_ENA=DISABLED %i r:STDBY_ENABLE=DISABLED %i r:FEEDBK_PATH=CLKOP %i
yosys select -assert-none t:ODDRX1F r:GSR=DISABLED %i
yosys setparam -unset CLKOP_TRIM_DELAY -unset CLKOP_TRIM_POL -unset CLKOS_CPHASE -unset CLKOS_ENABLE \
  -unset CLKOS_FPHASE -unset CLKOS_TRIM_DELAY -unset CLKOS_TRIM_POL -unset CLKOS2_CPHASE -unset CLKOS2_ENABLE \
  -unset CLKOS2_FPHASE -unset CLKOS3_CPHASE -unset CLKOS3_ENABLE -unset CLKOS3_FPHASE -unset DPHASE_SOURCE \
  -unset INTFB_WAKE -unset INT_LOCK_STICKY -unset OUTDIVIDER_MUXA -unset OUTDIVIDER_MUXB -unset OUTDIVIDER_MUXC \
  -unset OUTDIVIDER_MUXD -unset PLLRST_ENA -unset PLL_LOCK_DELAY -unset PLL_LOCK_MODE -unset REFIN_RESET \
  -unset STDBY_ENABLE -unset SYNC_ENABLE t:EHXPLLL
yosys setparam -unset GSR t:ODDRX1F

# planted fault
if {$::env(NETLIST_PLANT) ne ""} {
  yosys cd adamello_top
  yosys connect -set $::env(NETLIST_PLANT) 1'0
  yosys cd
}

yosys write_verilog -noattr $::env(NETLIST_VERILOG)
