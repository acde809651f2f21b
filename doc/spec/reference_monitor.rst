Reference monitor
=================

The reference monitor runs in clk_mem, which comes from the TCXO through PLL_M
and never depends on the external reference. It watches REF_IN and the LOCK
output of PLL_R, measures δ (the fractional offset of the external reference
against the TCXO) without a break, and owns the select input of the DCSC.

Ports
-----

================  =====  =====  ==============================================
Port              Dir    Width  Meaning
================  =====  =====  ==============================================
clk_mem           in     1      100 MHz from the TCXO
rst_mem_n         in     1      clk_mem reset
por_n             in     1      power-on reset
ref_in            in     1      REF_IN pin, synchronized inside
pll_r_lock        in     1      LOCK of PLL_R, synchronized inside
dcsc_sel_tcxo     out    1      DCSC select, 1 selects PLL_T (power-on value 1)
delta             out    32     last good δ, signed, units of 2^-40
delta_valid       out    1      ``delta`` holds a qualified measurement
fail_detect       out    1      one-cycle pulse when a qualified reference fails
fail_signs        out    4      signs that fired, valid with ``fail_detect``
fail_lookback     out    23     samples to mark before the detection, valid
                                with ``fail_detect``
switch_back_en    out    1      host has enabled the switch to the reference
ref_qualified     out    1      the reference is qualified
mreg_req          in     1      memory-side register bus
mreg_we           in     1
mreg_addr         in     16     decodes 0x0200-0x02FF
mreg_wdata        in     32
mreg_rdata        out    32     registered, zero when not addressed
================  =====  =====  ==============================================

``dcsc_sel_tcxo``, ``delta``, ``delta_valid`` and ``switch_back_en`` come from
registers reset by ``por_n`` only.
