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
                                Icarus and Yosys read_slang, with the SAT proofs of
                                the lane and searcher carry-cell adders
``model-test``           yes    53 model unit tests, each also on its wrong input
``test-host``            yes    host bridge, register hub, flash updater (unit benches)
``tb-capture``           yes    capture stage: every word and tag, AGC, sigma-delta, PPS,
                                crossings, clk_core resets ending on both parities
``tb-reset``             yes    reset controller
``tb-unit``              yes    corr_bank, search_bank, loop_top and quality_top against
                                the model through DPI; corr_bank once more with
                                commands in the enable cycle of an epoch end; the
                                short-code, closed-loop, sequencer and settling runs
                                below
``tb-top-short``         yes    adamello_top for 16 ms with ADC, SDRAM, eMMC, USB and
                                flash models against the model, and a recording read
                                back from both eMMC models through a storage stall
``tb-top-search``        yes    adamello_top for 8 ms with one satellite of 255 or 254
                                chips per band and 16 channels searched with them, and a
                                clk_core reset (below)
``tb-icarus``            yes    four-state run of adamello_top, no unknown control output
``tb-mem-short``         yes    SDRAM, eMMC, host and host path benches, the seven ring
                                scenarios and four stops with both frame builders closing
``synth``, ``pack``      yes    whole-design synthesis, nextpnr packing and a check of
                                the packed cells against the device
``pins-check``           yes    every port has its ball and I/O standard, banks, clock
                                pins, the 90 MHz clk_core constraint
``image-check``          yes    the fallback and the update image are elaborated with
                                IS_FALLBACK 1 and 0
``mutations``            yes    planted faults (below)
``tb-top``               no     790 ms of the whole image: lock and the GPS L2 hand-over,
                                and 115 ms with 48 channels on one satellite
``tb-mem``               no     all memory-side scenarios, ``tb-mem-full`` full-size frames
``test-host-reference``  no     the reference monitor at full size (8 minutes)
``model``                no     the Murphi models of the frame ring
``lane-equiv``           no     Yosys equivalence proof of the lane against the lane
                                of commit 6336d76, in synthesis and simulation form
``acq-equiv``            no     the same for the searcher (about 7 minutes)
``figures``              no     the model's performance figures
``pnr``                  no     place and route of the whole design, four seeds
``coverage``             no     line coverage of rtl/ by the CI runs of the Verilator
                                benches, a table per file; fails below 90% and on a
                                missing, empty or unparsed data file
``netlist-smoke``        no     the synthesized netlist under Verilator with the ECP5
                                cell models, checked at its pins: registers, PPS tag,
                                live band records and a recording read back from both
                                eMMC models; must fail on a copy with one sample bit tied
=======================  =====  ==========================================================

Planted faults
--------------

``tools/mutate.py`` draws lines from the design and the constraints and picks
each one's fault from a fixed list of operators (inverted condition, swapped
operator, constant plus one, a register assignment forced to zero, a dropped
constraint line, a halved clock constraint). Each row of
``tests/mutations.csv`` names the check that must catch it. The table was
committed before any run, rows are only added, and a row leaves it only when
its line is gone or the mutant does not build. A fault shown to be equivalent
stays listed with its reason, and another is drawn. ``make mutations`` copies
the tree for each row, applies the fault and fails unless the named check
fails. A row whose line has moved is applied to the line with the same text
when that text occurs once.

Short-code and sequencer runs
-----------------------------

Four runs of the unit benches reach cases that the scenario files cannot
describe. Three of them make their own sample words for codes of 255 chips (one
8-bit LFSR, combine mode 1) and of 254 chips interleaved (one 7-bit LFSR), with
a CODE_RATE of exactly 2^28, so that a half-chip is 16 samples at zero Doppler.
Each band adds noise of rms 6 in the level, and the satellites have amplitudes
of 1.5 to 3.5 in the same units. The sequencer run replaces the search bank
with four bench searchers whose search times and results the run sets.

=====================  ==========================================================
Target                 What it checks
=====================  ==========================================================
``tb-corr-short``      32 channels on eight satellites of 255 chips, half of them
                       on random taps and two started with a code word of exactly
                       2^28 and a code phase of 0, in closed loop with the
                       model's loop engine over 30 epochs, whose commands leave
                       up to 5,000 samples after their dump: every dump against
                       the lanes model; then 10 epochs from random start values
                       of every flip-flop and RAM
``tb-corr-loop``       corr_bank and loop_top RTL in closed loop with 255-chip
                       codes near a code word of 2^28, context 1 channels and
                       starts from the model searcher: every dump, lane command
                       and status word against the model step by step and
                       against a model loop started from the design's starts
``tb-loop-short``      12 channels started from detections of the same satellites
                       (two at the search centre, which gives a code word of
                       exactly 2^28) and tracked over 60 epochs with the lanes
                       model: every start, lane command and status word against
                       the model's engine
``tb-search-short``    20 jobs on one satellite per band, 200 to 300 Hz from the
                       search centre, between 10 GPS C/A jobs on the same
                       searchers: every result field against the model, the
                       code phase within one half-chip of the satellite, and
                       every snapshot word against the sample at the
                       searcher's tag
``tb-top-search``      the same codes through the whole image: every sample at a
                       searcher leaf and every snapshot word against the capture
                       word of its tag, every job field against the channel
                       words, every result against the model at the searcher's
                       own tag, every lane start against its detection
``tb-loop-sequencer``  eight channels disabled, given a new code and enabled
                       again 10 to 2,700 µs after the first enable while their
                       first search runs (writes 0 to 300 µs apart, the first
                       result before or after the last write): no start from the
                       first search, a STOP before exactly one job with the new
                       code, the start from its detection, and never two jobs of
                       one channel out;
                       then six channels whose searches all miss on four
                       searchers, each of which must get a job before eight jobs
                       of other channels (two rounds) have been taken since it
                       began to wait
``tb-loop-settle``     all 48 channels pulled in with the track set from a start
                       40 Hz nearer the signal and checked to be in track at
                       epoch 400, where the reference switches with δ valid,
                       then run to epoch 530 through both settling stages and
                       back to the track set: every dump, start, lane command
                       and status word against the model's engine (about 60 s,
                       and as long again for the wrong run)
=====================  ==========================================================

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

Top-level testbench
-------------------

``tb/top/tb_top.sv`` runs ``adamello_top`` with every device model around it.
The ADC model converts the scenario's IF at each encode edge, and the bench
checks every sample word and band statistic against the model's capture stage
at its tag, every dump against the lanes model fed with the same words and lane
commands, the PPS tag, the live records at the USB port, the loop engine's busy
time and clk_core resets ending on both phases.

The model's loop engine runs beside the RTL's. It gets the channel table that
the bench wrote, every start the RTL's sequencer issued (tag, carrier word, code
word and code phase taken from the lane command bus) and every dump the RTL's
engine took. Every status word must equal the model's, and the carrier and code
words in effect in each epoch must be the ones the model committed for it. The
model's own search and hand-over decisions are not used, so these stay covered
by the unit benches. The channel table words are the ones the model's receiver
writes, so a run can also be replayed in the closed-loop model from its starts.

The recording scoreboard of the memory benches watches the inputs of the
recording unit from power-up. The short run starts a recording once the unit and
both devices are ready (at 3.75 ms), arms a 1.5 ms stall of device 1 on its next
frame write 1 ms later, and stops at 8 ms. After the ring has drained we read
every frame back from both eMMC models, and the scoreboard checks it by the
rules of the memory testbench document: every sample word against the word that
entered the recording unit at its tag, which the capture check has already held
against the model. The image keeps sampling outside the recording, so the bench
bounds the stream it expects:

* the first recorded sample lies between the tag at the start write and the tag
  1 µs after both frame builders opened,
* every sample more than 520 samples older than the stop write is recorded
  (words still in the 512-word sample crossing when the stop arrives may be
  lost, which the interface specification does not settle),
* the record frames hold every record taken from the first recorded one up to
  the stop write, in order,
* at most eight records may still be on their way to the USB port when the live
  stream is compared.

The bench builds the image with 4,096-byte frames (``FRAME_BYTES`` of
``adamello_top``), so a short run writes about 86 frames. The make target runs
two wrong runs beside the real one. One shifts every tag by a sample. The other
flips one bit of sample word 100 in the first sample frame on device 0 after the
device has stored it, and gives the model's loop engine a CODE_RATE of GLONASS
channel 2 one LSB above the RTL's. It must fail with the scoreboard naming that
word and with the loop engine comparison naming the code words of channel 2.

=================================  =============================================
Run (``tb-top-short``)             Result
=================================  =============================================
16 ms, reference 0.7 ppm fast,     pass: 639,467 words and 44 band statistics,
TCXO drifting 5 ppm/s              12 dumps, 12 status words and 8 word pairs
                                   against the model's loop engine, 4 clk_core
                                   resets (1 on phase 0, 3 on phase 1)
recording with device 1 stalled    pass: 86 frames (85 sample frames, 169,515
1.5 ms                             words, 20 records), ring peak 25 slots, drained
                                   1.3 ms after the stop
tag shifted by one sample          fails (159,453 errors)
flipped sample bit on device 0,    fails: scoreboard names seq 0 word 100, loop
code rate 1 LSB off in the model   comparison names epochs 2 to 5 of channel 2
wall time, three runs in parallel  4 min 18 s with the build, the main run
                                   3 min 38 s on a loaded machine
=================================  =============================================

The long run (``tb-top``, 790 ms) acquires GPS L1 and GLONASS L1 and hands GPS L2
over from the L1 channel. The signals carry no data, so both L1 channels use sync
at start, which takes their first epoch for a bit edge. The scenario therefore
puts the GPS L1 start on a 20 ms edge of GPS time, where the hand-over expects
the CM code period to begin (the scenario file gives the range). The run must
show track with carrier and code lock on both L1 channels, and code lock on GPS
L2. GPS L2 carrier lock is not checked, because it depends on the starts and the
loop settings (the replays below give 646 ms, or none within 800 ms). The bench logs every start, status word and dump
on request (``+status_log=``, ``+dump_log=``), so a run can be compared with the
model's replay of the same starts. A 600 ms run on an earlier state of the RTL
passed: GLONASS L1 entered track at 322 ms, GPS L1 at 466 ms, GPS L2 reached
code lock at 346 ms, and all 1,760 status words equal the replay. The searcher,
the sequencer start and the loop engine have changed since (the start now puts
the prompt, not the newest code entry, on the code period). The replay of the
new starts in the current model puts track at 566 ms (GPS L1), 646 ms (GPS L2)
and 722 ms (GLONASS L1), so the run now lasts 790 ms. That length has not been
run. The 115 ms burst run passed with 3,319 status
words against the model's loop engine. The run record of the top-level testbench
has the details and the lock times over other noise seeds, which spread from
326 ms to beyond 1 s.
