Clock and reset plan
====================

The recorder image runs in three clocks. Two PLLs make clk_core from the
external reference and from the TCXO, and a glitch-free switch picks one. A
third PLL makes clk_mem from the TCXO, and the USB bridge brings clk_usb. The
settings and the behaviour of each reset are in the specification's clocks
section. Here we show how the clocks, their crossings and the resets fit
together.

Clock tree
----------

::

    REF_IN  (C2)  --> PLL_R  VCO 720 MHz /9 --> 80 MHz --+
                                                         +--> DCSC --> clk_core (global)
    TCXO_IN (W2)  --> PLL_T  VCO 560 MHz /7 --> 80 MHz --+       ^
                  |                                              |
                  +-> PLL_M  VCO 600 MHz /6 --> clk_mem (global) |
                                                  |              |
                         reference monitor dcsc_sel_tcxo --------+
    USB_CLK (A12) --------------------------------> clk_usb (global)

All three PLLs keep their VCOs inside the 400 to 800 MHz range. The reason for
three PLLs and not two is that 80 and 100 MHz share only a 400 or 800 MHz VCO,
which would put one PLL at the edge of its range. PLL_R runs at 720 MHz because
the divider, not the VCO range, then bounds a runaway clk_core at 800 / 9 =
88.9 MHz. clk_core is constrained at 90 MHz for that reason, which leaves the
core units timed alone at 120 MHz with a third in hand.

The reference monitor runs in clk_mem, which comes from the TCXO and so never
depends on the reference it watches. REF_IN enters the fabric as well as PLL_R,
and the monitor samples it on both edges of clk_mem.

The sample rate is an enable, not a clock. A separate 40 MHz clock would need a
second DCSC that stays in step with the first, and it would bring a 40/80 MHz
crossing into the busiest part of the die. With the enable, a switch of the
DCSC moves every sample by less than one core period and never loses or repeats
one.

Clock crossings
---------------

Every crossing is asynchronous. nextpnr relates no two PLL outputs and ignores
false paths, so each crossing below is built from a two-flop synchronizer, a
toggle handshake or a gray-coded FIFO, and ``make pnr-report`` lists every
register input fed from another clock with its routed delay. A data crossing
must stay under 10 ns, the period of the faster side at most, and the report
fails when one does not. That bound keeps a gray-coded pointer to one changing
bit in flight and keeps a handshake payload settled well before its request has
passed two flops.

======================  ==============  ===========  ================================  =========
Signal                  From            To           Structure                         Owner
======================  ==============  ===========  ================================  =========
DCSC select             clk_mem         clk_core     two-flop synchronizer, stamp      capture
δ, flag, failure signs  clk_mem         clk_core     toggle handshake, stable payload  capture
handshake acknowledge   clk_core        clk_mem      two-flop synchronizer             capture
PPS                     pin             clk_core     two flops, first in the I/O cell  capture
PPS toggle for the LED  clk_core        clk_mem      two-flop synchronizer             top
sample words and tags   clk_core        clk_mem      gray-coded FIFO                   recording
records                 clk_core        clk_mem      gray-coded FIFO                   recording
register requests       clk_usb         clk_mem      request and acknowledge           host
register requests       clk_mem         clk_core     toggle request and acknowledge    host
live records, offload   clk_mem         clk_usb      gray-coded FIFOs                  host
REF_IN                  pin             clk_mem      both-edge sampling, synchronized  host
PLL lock flags          PLL             clk_mem      two-flop synchronizers            top, host
domain reset states     each domain     neighbours   two-flop synchronizers            host, recording
======================  ==============  ===========  ================================  =========

The clock select itself feeds the DCSC as a control input, which the switch
samples in its own clock domains.

Reset tree
----------

::

    PLL_T lock, PLL_M lock --> sync (clk_mem) --> power-on counter --> por_n
    por_n --------------------------------------------> sync (clk_core) --> por_core_n
    por_n --------------------------------------------> sync (clk_mem)  --> por_mem_n
    por_n and not core hold (clk_mem register) -------> sync (clk_core) --> DCCA --> rst_core_n
    por_n and not memory hold (clk_mem register) -----> sync (clk_mem)  --> DCCA --> rst_mem_n
    por_n and not USB hold (clk_mem register) --------> sync (clk_usb)  --> rst_usb_n

The hold registers stretch the register hub's request pulses to 16 clk_mem
cycles and are reset by ``por_mem_n`` only, so a request for clk_mem can reset
the hub that sent it without cutting its own pulse short. Each asynchronous
reset input is a single register or an AND of two registers that never change
together, so it cannot glitch.

The clk_core reset reaches about 9,900 flip-flops and the clk_mem reset about
3,600, spread over the whole die. Each leaves its synchronizer through a global
buffer (DCCA) and reaches the flip-flops' reset inputs on a global line, which
takes these two nets out of the fabric routing. The buffer carries the
active-high level, because the ECP5 flip-flop resets on a high LSR and
synthesis would otherwise put an inverter after the buffer. The few logic
inputs that read a reset as data take it from the same global line. The reset
release through the buffer is not timed by nextpnr, as it was not through the
fabric before. It leaves the synchronizer on a clock edge and has one clock
period to reach every flip-flop.

Power-on-only state is the part of the design that must survive a domain reset
for the recording and the tags to stay right. The specification's clocks
section lists it. The rule we follow is that a domain reset may stop work and
lose data in flight, which the recording then marks, but it must never move the
clock, the sample phase, the front end's reference or the tag count.

Timing budgets of the external interfaces
-----------------------------------------

==========  ==================================================  ===========
Interface   Budget                                              Section
==========  ==================================================  ===========
ADC bus     two clk_core periods at 90 MHz, 7.7 ns margin       sample path
SDRAM       clk_mem, clock from an ODDRX1F through 18 delay     recording
            steps, reads taken on the rising edge with 0.26 ns
            margin, commands with 2.86 ns
eMMC        DDR52 from clk_mem and its 50 MHz enable            eMMC
USB bridge  60 MHz synchronous FIFO, inputs through 64 delay    host
            steps, 0.78 ns input hold and 2.57 ns output setup
            margin
==========  ==================================================  ===========

The SDRAM, eMMC and USB budgets rest on assumed figures, as their sections say,
because nextpnr does not time paths to pins.

VGA sigma-delta outputs, REF_OUT, the LEDs and PROGRAMN have no timing
requirement beyond the clock they are registered in. REF_OUT leaves an output
I/O register, so its jitter is that of clk_core plus the pad.

What was run
------------

The capture stage was timed alone with nextpnr on grade 8 at 120 MHz with the
I/O register attribute removed (``make capture-ooc``, three seeds,
``--placer static``): clk_core reached 156.9, 150.0 and 161.6 MHz, and its
crossing paths were 3.3 ns at most. A trial netlist with every pad-facing unit
but without the correlator, searcher, loop, quality and recording units was
packed and routed once with the real LPF. It placed the three PLLs and the
DCSC, carried the 90 MHz constraint through the switch and met clk_core and
clk_usb, and clk_mem failed at 95.3 MHz in the reference monitor. Its crossings
were 6.7 ns at most. The full design has not been placed and routed, and the
DCSC has not been simulated because no model of it exists.
