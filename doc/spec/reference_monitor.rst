Reference monitor
=================

The reference monitor runs in clk_mem, which comes from the TCXO through PLL_M
and never depends on the external reference. It watches REF_IN and the LOCK
output of PLL_R, measures δ without a break, and owns the select input of the
DCSC. Here δ is the fractional offset of the external reference against the
TCXO, ``δ = f_REF / f_TCXO - 1``, so a TCXO that runs 2.5 ppm low against an
accurate reference gives δ = +2.5 ppm. clk_mem is 100 MHz × (1 + ε_TCXO), so it
serves as the TCXO's measure of time whatever the TCXO's own frequency is.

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
fail_detect       out    1      one-cycle pulse when a qualified or selected
                                reference fails
fail_signs        out    4      signs that fired, held from the pulse
fail_lookback     out    23     samples to mark before the detection, held
                                from the pulse
switch_back_en    out    1      host has enabled the switch to the reference
ref_qualified     out    1      the reference is qualified
mreg_req          in     1      memory-side register bus
mreg_we           in     1
mreg_addr         in     16     decodes 0x0200-0x02FF
mreg_wdata        in     32
mreg_rdata        out    32     registered, zero when not addressed
================  =====  =====  ==============================================

Measurement
-----------

REF_IN passes two flip-flops on each edge of clk_mem, which times its rising
edges to half a clk_mem cycle (5 ns). Every 16,384 rising edges is a tick, 1.6384
ms at 10 MHz. The interval between two ticks, in half cycles, goes into a ring of
1,024 entries in one block RAM, and two running sums slide over it:

============  ======================  ==============  ============================
Window        Length                  Nominal sum     Use
============  ======================  ==============  ============================
short         64 ticks, 2^20 periods  20,971,520      band check, every tick
              (104.9 ms)
long          1,024 ticks, 2^24       335,544,320     δ, every tick
              periods (1.678 s)
============  ======================  ==============  ============================

δ comes from the long window ``M`` as ``(M0 - M) / M0`` with ``M0`` = 335,544,320,
which differs from the exact ``M0 / M - 1`` by δ², less than 10^-11 within the
range of interest. In units of 2^-40 this is ``(M0 - M) × 2^14 / 5``, rounded
toward zero and formed by a serial division by five after each tick. A negative
difference ``d`` is divided as ``d × 2^14 + 4 + 5 × 2^38``, whose quotient is δ +
2^38, so the low 32 bits of the quotient are δ and no negation is needed. A δ
beyond ±(2^31 - 1) is held at that limit. One half cycle in the long window is
0.003 ppm, and a sum of intervals telescopes to the time between its first and
last tick, so a reading is within two half cycles, ±0.006 ppm, of the true value
over its 1.678 s gate. δ is new every 1.64 ms.

An interval is taken into the ring only when none of signs 0 to 2 was present
since the tick before and it lies between 320,000 and 335,000 half cycles
(nominal 327,680, ±2.3%). Otherwise both windows start again from empty.

Failure signs
-------------

A reference that is qualified, or selected, fails at once on any of four signs.

====  ================  ======================================  ===============================  ==========
Bit   Sign              Condition                               Detected within                  Lookback
====  ================  ======================================  ===============================  ==========
0     missing edge      no rising edge for 30 clk_mem cycles,   0.33 µs after the last edge      420
                        three periods of 10 MHz
1     edge count        edges in a 512-cycle window (5.12 µs)   10.24 µs after the change        420
                        outside 49 to 54, nominal 51.2
2     PLL_R unlocked    LOCK low for 4 cycles after two         70 ns after LOCK falls, plus     420
                        synchronizer flops                      the PLL's own detection delay
3     δ out of band     short window more than 0.25 ppm from    see below                        4,260,000
                        the centre, the long window more than
                        5 ppm from the qualified value, or a
                        tick interval outside ±2.3%
====  ================  ======================================  ===============================  ==========

The lookback is the number of samples before the detection that
``fail_lookback`` asks the quality monitor and the switch stamp to mark. It is
the detection time of the sign rounded up and held until the next failure.

A window holds the rounded-down or rounded-up number of periods, and a
synchronizer can move one edge into the next window, so a correct reference
counts 50 to 53. The edge count therefore catches any frequency error beyond
-8.2% or +9.4%, which covers a halved, doubled or ringing reference. An error
beyond ±2.3% gives a tick interval out of range and is caught as sign 3 within
two ticks (3.3 ms), and smaller ones are left to the band.

The band of sign 3 is checked on every tick. Its centre starts at the δ qualified
at the last switch and then follows the long window by at most 360 × 2^-40 per
tick (0.2 ppm/s), twice the assumed TCXO drift rate, so the TCXO's drift with
temperature never trips it. The short window is compared with the centre in
sixteenths of a half cycle, ``16 × (20,971,520 - M_short) - centre × 20 × 2^-16``
against 84 (0.2503 ppm), so no division is needed. The centre term is formed from
two shifts of the centre, which round by less than 0.006 ppm.

With a stable reference the short window stays within 0.190 ppm of the centre:

==============================================================  ==========
Term                                                            ppm
==============================================================  ==========
quantization, two half cycles in 20,971,520                     0.095
lag of the long window behind the short one at 0.1 ppm/s        0.079
short-term instability of reference and TCXO (assumed)          0.010
rounding of the centre term                                     0.006
total                                                           0.190
==============================================================  ==========

That leaves 0.060 ppm against the 0.25 ppm band. A step of Δ ppm trips the band
once the part ``f`` of the short window after the step gives ``Δ f > 0.44``, so
it is detected within ``104.9 ms × 0.44 / Δ + 1.64 ms``:

========  ================
Step      Detected within
========  ================
0.44 ppm  106.5 ms
0.5 ppm   93.9 ms
1 ppm     47.8 ms
2 ppm     24.7 ms
5 ppm     10.9 ms
========  ================

A step below 0.44 ppm may go unseen. At 1575.42 MHz it moves carriers by less
than 700 Hz.

Qualification and switching
---------------------------

A reference is qualified by its frequency. With PLL_R locked and signs 0 to 2
absent, the monitor needs one tick to start, 1,024 ticks to fill the long window
and then 64 ticks in a row on which the short window lies within 0.25 ppm of the
long one and the long one within ±3 ppm of the TCXO. That is 1,089 ticks, 1.784 s
after the reference came back. The qualified δ then becomes the last good δ, the
band centre and the qualified value, and ``delta_valid`` is set.

The switch from the TCXO to the reference happens only while the host has set
the switch-back enable (REF_CONTROL bit 0), and only on tick 32 of each group of
64, so within 105 ms of qualification or of the enable. Every failure clears the
enable, so each return to the reference needs the host again. At power-up the
select is on the TCXO and the enable is clear, so the host also enables the first
switch. The switch to the TCXO at a failure happens in the cycle after the
detection.

The last good δ, the value that the loop engine applies at a switch, is updated
on tick 6 of each group of 64 with the long-window δ from two groups earlier,
210 ms to 315 ms old. Sign 3 is detected within 106.5 ms, so a value taken while
a step was still undetected never becomes the last good δ, and the 0.1 ppm/s
drift moves it by at most 0.032 ppm. ``delta`` changes only on a tick, never in
the same cycle as ``dcsc_sel_tcxo``, and never after a failure until the next
qualification.

Resets
------

The select (power-on value 1, the TCXO), the last good δ, ``delta_valid``, the
switch-back enable, the qualified flag, the band centre, the qualified value,
the failure count and the signs of the last failure are reset by the power-on
reset only. A reset of clk_mem alone therefore never switches the clock. It
restarts the measurement: signs 0 and 2 work again at once, sign 1 after one
window, the short-window band after 65 ticks (107 ms) and the long-window checks
after 1,025 ticks (1.68 s). A sign seen while the reference is selected switches
to the TCXO even before the windows are full again.

Checks
------

``make test-host-reference`` runs the full-size monitor in Verilator for 18 s of
simulated time (about eight minutes), with a TCXO 1.5 ppm slow, 4 s of TCXO drift
at 0.1 ppm/s, a clk_mem reset alone, and six faults, each followed by a new
qualification and switch. It checks the detection time of every fault against
the table above, the sign reported, the state after the failure, that the last
good δ did not move, and δ after each qualification.

=====================  ==============  ============  ===========
Case                   Detected after  Limit         Sign bits
=====================  ==============  ============  ===========
REF_IN stopped         0.28 µs         0.33 µs       0001
halved                 5.30 µs         10.24 µs      0010
doubled                3.46 µs         10.24 µs      0010
PLL_R unlocked         0.07 µs         0.08 µs       0100
stepped by 1 ppm       25.8 ms         47.8 ms       1000
off by 3%              1.21 ms         3.3 ms        1000
=====================  ==============  ============  ===========

Every qualification came 1.78 s after the reference returned, with δ within
0.003 ppm of the true value, and the drift produced no failure. The band margin
against a slowly drifting reference and the PLL's own behaviour were not
simulated.

Assumed figures
---------------

==============================================================  ============
Figure                                                          Value
==============================================================  ============
REF_IN frequency and duty cycle                                 10 MHz, 40-60%
TCXO tolerance over temperature and life                        ±2.5 ppm
TCXO drift rate                                                 0.1 ppm/s
external reference tolerance                                    ±0.5 ppm
short-term instability of reference and TCXO over 0.1 s         0.01 ppm
front-end synthesizer settling after a reference step           2 ms
PLL_R lock detector delay after loss of lock                    not known
==============================================================  ============

The glitch-free switch needs both PLLs running. A PLL that loses its input keeps
its VCO running, but the VCO may drift until the detection above, which cannot be
simulated and stays an assumption bounded by the detection times.
