Verification
============

The image is checked at three levels. The bit-exact C++ model is the reference
for every number the correlator domain produces. Unit benches compare each RTL
unit with the model or with device models written from the specification, and
the top-level testbench runs the whole image against the model with every
device around it. The benches were written from the specification by a
different hand than the RTL they check. Every check is seen to fail once on a
planted wrong input, and its make target does that run as well.

Checks
------

=======================  =====  ==========================================================
Target                   CI     What it checks
=======================  =====  ==========================================================
``lint``                 yes    the whole design and each unit in Verilator ``-Wall``,
                                Icarus and Yosys read_slang
``model-test``           yes    44 model unit tests, each also on its wrong input
``test-host``            yes    host bridge, register hub, flash updater (unit benches)
``tb-capture``           yes    capture stage: every word and tag, AGC, sigma-delta, PPS,
                                crossings, clk_core resets ending on both parities
``tb-reset``             yes    reset controller
``tb-unit``              yes    corr_bank, search_bank, loop_top and quality_top against
                                the model through DPI
``tb-top-short``         yes    adamello_top for 26 ms with ADC, SDRAM, eMMC, USB and
                                flash models against the model
``tb-icarus``            yes    four-state run of adamello_top, no unknown control output
``tb-mem-short``         yes    SDRAM, eMMC and host benches and the seven ring scenarios
``synth``, ``pack``      yes    whole-design synthesis, nextpnr packing and a check of
                                the packed cells against the device
``pins-check``           yes    every port has its ball and I/O standard, banks, clock
                                pins, the 90 MHz clk_core constraint
``mutations``            yes    planted faults (below)
``tb-top``               no     450 ms of the whole image: lock and the GPS L2 hand-over
``tb-mem``               no     all memory-side scenarios, ``tb-mem-full`` full-size frames
``test-host-reference``  no     the reference monitor at full size (8 minutes)
``model``                no     the Murphi models of the frame ring
``figures``              no     the model's performance figures
``pnr``                  no     place and route of the whole design, four seeds
=======================  =====  ==========================================================

Planted faults
--------------

``tools/mutate.py`` d  raws lines from the design and the constraints and picks
each one's fault from a fixed list of operators (inverted condition, swapped
operator, constant plus one, a register assignment forced to zero, a dropped
constraint line, a halved clock constraint). Each row of
``tests/mutations.csv  `` names the check that must catch it. The table was
committed before any run, rows are only added, and a row leaves it only when
its line is gone or the mutant does not build. A fault shown to be equivalent
stays listed with its reason, and another is drawn. ``make mutations`` copies
the tree for each row, applies the fault and fails unless the named check
fails.

Second review cases
-------------------

The cases of the second review each have a directed check.

====  ==============================================  ==================================
Case  Check                                           Target
====  ==============================================  ==================================
S1    a confirmed update that later fails its CRC;    ``test-host``, ``tb-mem-host``
      the fallback must stay up
S2    search centre on PLL_R and PLL_T with a TCXO    ``tb-loop``, ``figures`` (switch)
      offset of each sign
S3    clk_core constrained at 90 MHz                  ``pins-check``, routed report
S4    clk_core resets ending on both parities         ``tb-capture``, ``tb-top-short``
S5    a stamp ten samples before an epoch end         ``tb-loop``
S6    dump tags extended past-only                    ``tb-corr``, ``model-test``
====  ==============================================  ==================================
