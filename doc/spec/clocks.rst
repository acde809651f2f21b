Clocks and resets
=================

The image runs in three clocks. clk_core carries everything that touches
samples, clk_mem the recording path, the register hub and the reference
monitor, and clk_usb the host bridge. The sample rate and the eMMC bus rate are
enables in clk_core and clk_mem, never clocks of their own.

Clocks
------

=========  ================  ==========  ======================================
Clock      Nominal           Constraint  Source
=========  ================  ==========  ======================================
clk_core   80 MHz            90 MHz      DCSC of PLL_R (REF_IN) and PLL_T (TCXO)
clk_mem    100 MHz           100 MHz     PLL_M (TCXO)
clk_usb    60 MHz            60 MHz      USB bridge clock on a PCLK ball
=========  ================  ==========  ======================================

clk_core is constrained at 90 MHz on both speed grades. A runaway PLL_R can
push its VCO to the top of its range before the reference monitor switches to
the TCXO, and 800 MHz divided by 9 is 88.9 MHz. Every core path must therefore
work at that rate for as long as the detection takes.

The TCXO frequency is an assumed board figure, 20.000 MHz.

PLL settings
------------

The settings come from ``ecppll`` for the given input and output frequencies,
except for PLL_R, where ``ecppll`` proposes a 560 MHz VCO (divide by 7) and we
take 720 MHz (divide by 9) to bound the overspeed. Every PLL feeds back from
CLKOP.

=====  ======  =======  ========  =========  =========  ======  =======
PLL    Input   CLKI     CLKFB     CLKOP      CLKOP      VCO     Output
               divider  divider   divider    phase
=====  ======  =======  ========  =========  =========  ======  =======
PLL_R  10 MHz  1        8         9          4          720     80 MHz
PLL_T  20 MHz  1        4         7          3          560     80 MHz
PLL_M  20 MHz  1        5         6          2          600     100 MHz
=====  ======  =======  ========  =========  =========  ======  =======

REF_IN reaches PLL_R through its dedicated input (ball C2, ULC_GPLL0T_IN), and
the TCXO reaches PLL_T through ball W2 (LLC_GPLL0T_IN). PLL_M takes the same
TCXO ball through general routing. In our packing runs nextpnr placed PLL_R
at EHXPLL_UL, PLL_T at EHXPLL_LL and PLL_M at EHXPLL_LR, and carried the 90 MHz
constraint through the DCSC.

Clock switch
------------

The DCSC takes PLL_R on CLK0 and PLL_T on CLK1 in its glitch-free mode
(``DCSMODE = "POS"``, MODESEL low). Both select inputs carry ``dcsc_sel_tcxo``
of the reference monitor, which is a power-on-only register that selects PLL_T
while the power-on reset is asserted. A reset of clk_mem or clk_core alone
therefore never moves the clock. The switch needs both inputs running. A PLL
whose input has failed keeps its VCO running, so this holds, but its output may
drift during the detection time, and PLL behaviour cannot be simulated. We keep
this as a stated assumption, bounded by the detection times of the reference
monitor section.

The reading of the two select inputs and of MODESEL is taken from the ECP5 clock
primitives as we understand them and has not been checked on a board.

Enables
-------

The sample enable is bit 0 of a three-bit power-on-only divider of clk_core,
the same register that drives the encode clocks and REF_OUT (sample path
section). It is high on every second clk_core cycle, and a clk_core reset ending
on either parity cannot invert it. The eMMC enable is made inside each eMMC
controller from clk_mem (eMMC section).

Reset tree
----------

The power-on reset ``por_n`` comes from a counter in clk_mem that starts from
its configuration value and counts 1,024 cycles once PLL_T and PLL_M both report
lock. Nothing else ever asserts it again, so a lost lock later on does not
bring it back. Each domain has its own reset, asserted asynchronously and
released on the second edge of its own clock:

==============  =========  ===============================================
Reset           Clock      Asserted by
==============  =========  ===============================================
``por_core_n``  clk_core   power-on reset only
``por_mem_n``   clk_mem    power-on reset only
``rst_core_n``  clk_core   power-on reset, or a core reset request
``rst_mem_n``   clk_mem    power-on reset, or a memory reset request
``rst_usb_n``   clk_usb    power-on reset, or a USB reset request
==============  =========  ===============================================

A reset request is a one-cycle pulse from the register hub (register 0x0106 of
the host section). The reset block stretches it to 16 clk_mem cycles in
registers that are reset by power-on only, so a request for clk_mem can reset
the hub that sent it. A clk_usb reset is released only while the USB bridge
drives its clock.

What a reset of one domain alone does
-------------------------------------

These registers are reset by power-on only and keep running through every
domain reset: the DCSC select, the last good δ and the switch-back enable of the
reference monitor, the clk_core divider with the sample phase, the encode
clocks and REF_OUT, the 48-bit sample counter, the capture pipeline and the
interval alignment of the AGC statistics.

A clk_core reset stops the lanes, searchers, loop engine and quality monitor and
clears their state. The sample counter runs on, so tags stay continuous, and the
first sample enable after the reset pulses ``core_reset_done``. The quality
monitor then writes an event record (event 3), and the framer flags the first
frame after the reset (header flag bit 2). The AGC gain words return to their
reset value. A clk_mem reset stops the recording path, the eMMC controllers and
the register hub, and the first frame after it restates the reference state and
carries flag bit 3. A clk_usb reset stops the host bridge only.

Every crossing between two domains flushes and reports not-ready to the other
side while either side is in reset, so no port accepts a transfer while the
logic behind it is in reset. Each crossing's behaviour is stated in the section
of its unit. The capture stage's select synchronizer and δ handshake are
reset by power-on only on both sides (sample path section).
