Acquisition searchers
=====================

A searcher takes one search job, which names a channel, a band, a local code
and a range of Doppler bins, and returns one result: the code phase at a tag,
the carrier word of the best bin, and a peak and a noise figure. Four searchers
sit in ``search_bank`` behind one job queue, and any free searcher serves a job
of any band.

Each searcher captures 1 ms of its band (40,000 samples) into its own snapshot
RAM and latches the 48-bit tag of the first sample. It then replays the
snapshot at one sample per clk_core cycle and wipes off the carrier of two
Doppler bins at once, a pair placed symmetrically about the search centre. The
wiped-off samples of each bin are summed over half-chip intervals, which
shrinks 40,000 samples to 2N presums per bin for a code of N chips. A 20-replica
correlator then forms 20 adjacent half-chip code phases at a time over the
presums, one bin after the other, until all 2N phases of both bins are done.
Their powers go into a cell store that holds the pair's 4N cells.

In the strong-signal mode one snapshot serves every pair and the searcher keeps
the best peak of all. In the weak-signal mode each pair gets fresh snapshots,
whose cell powers are summed in the cell store before the searcher tests the
pair and moves on. Between snapshots the cells are shifted by the code Doppler
of their bin, so a peak stays in one cell.

The 20-replica acquisition correlator follows "An Experimental High Precision
GNSS Receiver for Small Satellites Navigation", section 3.

Ports of search_bank
--------------------

All ports are in clk_core. Vectors of the four searchers are flattened, with
searcher ``i`` in bits ``[16i +: 16]``.

=======================  ====  =====  ==================================================
Port                     Dir   Width  Meaning
=======================  ====  =====  ==================================================
``clk_core``             in    1
``rst_core_n``           in    1      asserted asynchronously, released synchronously
``count_now``            in    48     published sample count
``srch_sample_en``       in    4      sample enable of leaf ``i``
``srch_sample_word``     in    64     sample word of leaf ``i``
``srch_sample_tag``      in    64     low 16 bits of the tag of leaf ``i``
``job_valid``            in    1      job offered
``job_ready``            out   1      high while a searcher is free, low in reset
``job_*``                in           job fields, below
``res_valid``            out   1      result offered, low in reset
``res_ready``            in    1      result taken
``res_*``                out          result fields, below
``creg_req``             in    1      core register bus, 0x6000 to 0x60FF
``creg_we``              in    1
``creg_addr``            in    16
``creg_wdata``           in    32
``creg_rdata``           out   32     registered, zero when not addressed
``search_busy``          out   4      searcher ``i`` holds a job
=======================  ====  =====  ==================================================

A job is taken on a cycle with ``job_valid`` and ``job_ready`` both high, and
it goes to the free searcher with the lowest index. Searcher ``i`` always takes
its samples from leaf ``i``, and the job's band selects the nibble. A searcher
stays busy until its result has been taken, and results leave in round-robin
order when several are waiting. Two jobs for one channel are allowed and run
independently, and each returns its own result.

==========================  =====  ============================================
Job field                   Width  Meaning
==========================  =====  ============================================
``job_channel``             6      channel, returned in the result
``job_band``                2      band of the samples
``job_weak``                1      weak-signal mode
``job_lfsr1_init`` ...      27     ``job_lfsr1_init``, ``job_lfsr1_mask``,
                                   ``job_lfsr2_init``, ``job_lfsr2_mask``,
                                   ``job_lfsr1_len``, ``job_lfsr2_len``, as
                                   the lane registers
``job_code_mode``           3      bits 1:0 combine mode, bit 2 interleave
``job_code_len``            16     N, chips per code period
``job_code_freq``           32     g, half-chips × 2^32 per sample, search centre
``job_carrier_centre``      32     carrier word of the search centre
``job_bin_step``            32     carrier word from one bin to the next
``job_bin_pairs``           6      P, bin pairs
``job_dwells``              16     D, snapshots per pair in the weak mode
``job_threshold``           32     detection ratio, unsigned, units of 2^-16
==========================  =====  ============================================

The searcher uses N from 10 to 1023, taking smaller values as 10 and larger
ones as 1023, because the presum and cell stores hold 2,046 entries per bin and
a group of 20 phases must fit in one period. P of 0 is taken as 1, and so is D
of 0. The strong mode ignores D.

======================  =====  ==================================================
Result field            Width  Meaning
======================  =====  ==================================================
``res_channel``         6      the job's channel
``res_found``           1      the threshold test passed
``res_searcher``        2      searcher that ran the job
``res_tag``             48     tag of the first sample of the reference snapshot
``res_code_phase``      16     half-chips from that sample to the next start of
                               a code period, 0 to 2N-1
``res_carrier``         32     carrier word of the bin with the peak
``res_bin``             8      signed bin index, below
``res_peak``            32     peak metric, 25 bits used
``res_noise``           32     noise metric of the peak's pair
======================  =====  ==================================================

A result is returned whether or not the test passed. Without a detection it
describes the best peak that was seen.

Snapshot and tag
----------------

A snapshot is 40,000 consecutive samples of the job's band, the 4-bit code
``c`` of each (see Data formats). It starts at a leaf sample enable and takes every
following one. The tag ``T`` of its first sample is the past-only extension of
the leaf tag ``t`` against the published count ``N_c``,

``T = N_c - ((N_c[15:0] - t) mod 2^16)``.

The searcher registers the leaf on entry and takes ``N_c`` one cycle later, when
the count can have moved on by one sample at most. That leaves ``T`` unchanged.

The first snapshot of a job starts at the first leaf sample enable after the
job's setup, which takes at most 140 cycles. ``res_tag`` states where it
started. The weak mode places every later snapshot at a fixed distance from the
first (see the weak-signal mode).

Bins
----

The bins lie symmetrically about the centre, two per pair, and no bin sits on
the centre itself. With the centre word ``w_c``, the step ``s`` and pair ``q``
from 0 to P-1, the searcher forms

* ``o_0 = s >> 1`` (``s`` read as unsigned),
* ``o_(q+1) = o_q + s``,
* upper bin ``w_u = w_c + o_q``, bin index ``+q``,
* lower bin ``w_l = w_c - o_q``, bin index ``-(q+1)``,

all modulo 2^32. Pairs are searched from the centre outwards, q = 0 first, and
within a pair the upper bin is correlated first. As an example, 500 Hz bins at
40 Msps have ``s = 53,687`` and pair 0 covers -250 Hz and +250 Hz from the
centre.

The search centre follows the clock in use. While clk_core runs from PLL_R,
the centre is zero Doppler. While it runs from PLL_T with a valid δ, the centre
is ``+δ`` times the band's carrier frequency, because the local oscillators are
then off by δ against the reference and the signals appear shifted by that
much. Without a valid δ on PLL_T the centre is zero and the span grows by the
TCXO tolerance. The sequencer adds the band's IF and computes
``job_carrier_centre`` from these rules, and the windows are derived below.

Carrier wipe-off and presum
---------------------------

Replay reads the snapshot from sample ``n = 0`` to 39,999 and turns each code
into its level ``x = 2c + 1``. Each bin has its own 32-bit phase, which is 0 at
``n = 0`` and grows by the bin's word after each sample, so sample ``n`` sees
``phi_n = n × w mod 2^32``. The table is the lanes' table with the same sign
convention (see Tracking lanes). With ``i = phi_n[31:23]`` the products are
``a_n = x × C[i]`` and ``b_n = x × D[i]``, 12-bit signed values. A bin's word
can therefore be loaded into a lane unchanged.

The half-chip grid is shared by both bins and uses the centre's code word
``g``. Sample ``n`` falls in half-chip ``h_n = floor(n × g / 2^32)``, which is
the count of carries of a 32-bit phase that starts at 0 and grows by ``g``
after each sample. For every half-chip ``h`` from 0 to 2N-1 the searcher sums
the products of its samples exactly,

``S_I[h] = Σ a_n`` and ``S_Q[h] = Σ b_n`` over all ``n`` with ``h_n = h``,

and stores each as a 9-bit presum

``P[h] = min(255, max(-256, S[h] >>> 6))``

where ``>>>`` is an arithmetic shift, so it rounds towards minus infinity.
Samples with ``h_n >= 2N`` are left out, and a half-chip that no sample reaches
has a presum of 0. For GPS L1, ``g = 219,687,577`` and the snapshot covers
exactly 2,046 half-chips of about 19.55 samples each.

The shift of 6 suits the level that the AGC sets. At an rms level of 6 in ``x``
the presums of noise have an rms of about 37, so saturation is a 7 sigma event
for GPS and a 5 sigma event for GLONASS, whose half-chips are twice as long.

Local code
----------

The local code is the first N chips of the job's generator, repeated. It uses
the generator of the lanes with the job's masks, initial states, short-cycle
lengths and mode, and it restarts from the initial states with both chip
counters at zero at the start of every period. With the interleave bit set,
chips of odd index within the period are idle. Chip ``m`` of the period gives
``v_m`` in {+1, -1, 0}, and half-chip ``h`` of the period has the replica
value ``r[h] = v_(floor(h/2))``.

For GPS C/A and GLONASS the generator's own period equals N, so this is the
ordinary code. A code whose LFSR period is longer than N (GPS L2 CM) is not
searched blind, and a search of it only correlates against its first N chips.

Correlation and cell metric
---------------------------

For code phase ``k`` from 0 to 2N-1 and each bin, the correlator forms

``R_I[k] = Σ P_I[h] × r[(h - k) mod 2N]`` and
``R_Q[k] = Σ P_Q[h] × r[(h - k) mod 2N]``, summed over ``h`` = 0 to 2N-1.

Both fit in 20 bits signed, because ``256 × 2,046 < 2^19``. A signal whose
code period starts ``k`` half-chips after the first sample of the snapshot
gives its peak at phase ``k``. The metric of one snapshot is

``m[k] = (R_I[k] >>> 8)^2 + (R_Q[k] >>> 8)^2``,

an unsigned value of at most 2^23, which fits in 24 bits.

The correlator works through the phases in groups of 20, phases 20j to
20j+19 in group j, with ``ceil(2N/20)`` groups per bin. In the last group the
phases from 2N upwards are discarded. It finishes every group of the upper bin
before it starts the lower bin.

Strong and weak-signal modes
----------------------------

Each pair is searched over D dwells, one snapshot each, with D = 1 in the
strong mode. The cell store keeps a running sum ``A`` for each of the pair's 4N
cells, 18 bits unsigned. A cell is addressed by its bin and its reference phase
``k_ref``, the code phase at the pair's first snapshot (dwell 0).

In dwell ``d`` the metric ``m[k]`` goes to cell ``k_ref = (k + a_d) mod 2N`` of
its bin, where ``a_d`` is the code advance of that bin (below). The dwells
update the cells as follows.

* Dwell 0 writes ``A = min(m, 2^18 - 1)``, and dwells 1 to D-2 write
  ``A = min(A + m, 2^18 - 1)``.
* The last dwell, D-1, forms the final value ``V = A + m`` without saturation
  (25 bits), with ``A = 0`` when D is 1. V is what the peak and noise metrics
  use.

A cell saturates only after about 3,000 dwells of noise at the level above, or
after a few dwells of a strong signal, which the strong mode finds first.

**Strong mode.** The job captures one snapshot, and every pair is replayed from
it, so ``a_d = 0`` and V is the metric of that snapshot. The result is the best
pair, tested once after the last pair.

**Weak mode.** Every dwell of every pair takes a fresh snapshot. The snapshots
of a job follow each other at a fixed distance in samples,

``Δ = 20,480 + max(40,960, ceil(2N/20) × (2N + 32))``,

so dwell ``d`` of pair ``q`` starts at ``T_(qD+d) = T_0 + (qD + d) × Δ``, where
``T_0`` is the tag of the job's first snapshot. For GPS L1 (N = 1,023) Δ is
234,514 samples, 5.86 ms, and for GLONASS (N = 511) it is 75,288 samples,
1.88 ms. Each pair is tested after its last dwell. A pair that passes ends the
job with a detection, and otherwise the searcher goes on to the next pair.
After the last pair it returns the best pair with ``res_found`` clear.

**Code advance.** Bin ``b`` of pair ``q`` uses the code word
``g_u = g + e_q`` for the upper bin and ``g_l = g - e_q`` for the lower bin,
both modulo 2^32, with

``e_q = floor(o_q × K_band / 2^24)``,

where ``o_q`` is read as unsigned and ``K_band`` is the ratio of half-chip rate
to carrier frequency of the band, scaled by 2^24:

======  =================  ==========
Band    Signal             K_band
======  =================  ==========
0       GPS L1             21,789
1       GLONASS L1         10,703
2       GPS L2             27,962
3       GLONASS L2         13,761
======  =================  ==========

The GLONASS values use frequency channel 0, and the error at the other channels
stays below 0.3% of the bin's code Doppler. The sign assumes that the front end
keeps the spectrum upright, so a higher carrier word means a higher code rate.

The advance of dwell ``d`` is

``a_d = floor((2^31 + (T_(qD+d) - T_(qD)) × g_b) / 2^32) mod 2N``,

which is the half-chip count of a code NCO of the bin that starts at ``2^31``
with count 0 at the pair's first sample and adds ``g_b`` at every later sample.
The ``2^31`` start rounds the advance to the nearest half-chip. A signal whose
code runs at ``g_b`` moves back by ``a_d`` phases between the snapshots, and
adding ``a_d`` brings it back to its reference phase. The residual Doppler of a
bin is at most half the bin width, 250 Hz at 500 Hz bins, so over 200 dwells
(1.17 s) a GPS L1 peak drifts by at most 0.19 chip.

Peak, noise and threshold test
------------------------------

Within a pair the searcher takes the final values V in the order in which
they are made: the upper bin, then the lower bin, and within a bin the last
dwell's phases ``k`` in rising order. The pair's peak is the first largest V in
that order, and its code phase is that cell's ``k_ref``. The pair's noise is

``n_q = (Σ V) >> L``,

summed over all 4N cells of the pair, where L is the smallest integer with
``2^L >= 4N`` (12 for N = 1,023, 11 for N = 511). This is the mean cell value
to within 0.2%.

The best pair of a job is pair 0, replaced by a later pair only when that
pair's peak is strictly larger. The test of a peak ``p`` against its pair's
noise ``n`` and the job's threshold ``t`` is

``found = p × 2^16 > t × n``,

evaluated exactly in 57 bits, so ``t`` is the detection ratio in units of
2^-16. A zero noise never passes. The result then carries the tag of the
pair's first snapshot (``T_(qD)`` in the weak mode, ``T_0`` in the strong mode),
the peak's ``k_ref``, the carrier word and index of its bin, p and n.

The sequencer turns a detection into a lane start. The code period that the
result points at starts about ``res_code_phase × 2^32 / g`` samples after
``res_tag``, to within half a chip, and the carrier word is loaded into the
lane unchanged.

Timing of a job
---------------

All times follow from the clk_core cycles of one searcher at 80 MHz, two cycles
per sample. The replay reads one sample per cycle, so it takes 40,000 cycles
and about a dozen more to empty its pipeline and close the last presum. The
correlator needs 19 cycles to fill its code shift register and then ``2N + 24``
cycles per group, 2N for the pass and 24 to drain the 20 phases and restart the
accumulators, for ``2 × ceil(2N/20)`` groups per pair. For GPS L1 (N = 1,023)
that is 426,447 cycles, 5.33 ms, and with the replay a pair takes 5.83 ms. For
GLONASS (N = 511) a pair takes 1.86 ms. Both stay under the ``Δ - 20,480``
samples of correlation and the 20,480 samples of replay that Δ allows.

In the strong mode the snapshot is captured once (1 ms), and the pairs follow
back to back. In the weak mode the next snapshot is captured while the
correlator works on the current one, so a dwell costs Δ. A weak-mode result
is offered at most ``Δ + 40,960`` samples after the last snapshot of the job
started, and a strong-mode result at most ``40,960 + P × Δ`` samples after its
snapshot started. After the last dwell of a pair the pair sum is shifted down to
the noise one bit a cycle, which takes L + 1 cycles (at most 13), and the
threshold test takes about 85 cycles, 25 for the product ``t × n`` and 57 to
compare it with ``p × 2^16`` one bit a cycle.

The strong mode tests every pair on its own peak and noise while the next pair
is replayed, and keeps the outcome of the best pair so far. Only the last pair's
test holds up the result, so the result comes at the same cycle as a single
test of the best pair after the last pair, and with the same outcome.

Search windows
--------------

The window covers the satellite and vehicle Doppler, which is ±5.5 kHz at GPS
L1 (a line-of-sight rate of 1,047 m/s), and scales with the carrier frequency.
Without a valid δ on the TCXO it also covers the TCXO tolerance, which we take
as ±2.5 ppm. This is an assumed figure of the oscillator. The pairs needed are
the half-width divided by the 500 Hz bin width, rounded up.

==========  ==========  ==============  ===========  =================  ===========
Band        Carrier     With δ or       Pairs P      Without δ          Pairs P
            (MHz)       on PLL_R
==========  ==========  ==============  ===========  =================  ===========
GPS L1      1575.42     ±5.50 kHz       11           ±9.44 kHz          19
GLONASS L1  1605.38     ±5.61 kHz       12           ±9.62 kHz          20
GPS L2      1227.60     ±4.29 kHz       9            ±7.36 kHz          15
GLONASS L2  1248.63     ±4.36 kHz       9            ±7.48 kHz          15
==========  ==========  ==============  ===========  =================  ===========

The GLONASS rows use the highest frequency channel (k = 6). GPS L2 is not
searched blind, because a GPS L2 channel starts from its L1 channel, but the
row shows what a search would take.

Search and acquisition times
----------------------------

One strong-mode search takes ``1 ms + P × (replay + correlation)``.

==========  ===============  ===============  ====================  ====================
Band        One search,      One search,      All candidates,       All candidates,
            with δ           without δ        one searcher,         four searchers,
                                              without δ             without δ
==========  ===============  ===============  ====================  ====================
GPS L1      65 ms            112 ms           32 PRN: 3.6 s         0.9 s
GLONASS L1  23 ms            38 ms            14 channels: 0.53 s   0.13 s
GLONASS L2  18 ms            29 ms            14 channels: 0.41 s   0.10 s
==========  ===============  ===============  ====================  ====================

At 45 dB-Hz a single dwell detects a GPS L1 satellite with a probability of
about 0.72 at the threshold below, so a satellite needs 1.4 searches on
average, and a cold start of all candidates of GPS L1, GLONASS L1 and GLONASS
L2 on four searchers takes about 1.6 s, well inside the 10 s to lock.

At 30 dB-Hz the weak mode with D = 200 is needed. A dwell of GPS L1 costs Δ =
5.86 ms, so a pair costs 1.17 s, and the satellites are found after

==========  ============  ============================  ============================
Band        Per pair      Worst case, with δ (P)        Worst case, without δ (P)
==========  ============  ============================  ============================
GPS L1      1.17 s        12.9 s (11)                   22.3 s (19)
GLONASS L1  0.38 s        4.5 s (12)                    7.5 s (20)
==========  ============  ============================  ============================

Because pairs are searched from the centre outwards, a satellite at a uniformly
distributed Doppler is found after about half of these times. A satellite that
is absent costs the full worst-case time, so a cold start of all 32 GPS L1
candidates on four searchers at 30 dB-Hz without δ takes 8 rounds of 22.3 s,
about 3 minutes, and with a valid δ about 1.7 minutes. These acquisition times
are analytic, and no model run has checked them yet.

Detection threshold and false alarms
------------------------------------

Without a signal, the metric of one snapshot in a cell is close to
exponentially distributed, and V over D dwells is close to a gamma variate with
shape D. The threshold is set for a false alarm probability of 10^-3 per
search of one satellite over the cells of all its pairs (19 × 4,092 cells for
GPS L1 without δ). The table gives the ratio and ``job_threshold``, together
with the detection probability for the mean signal loss (1.7 dB) and the worst
case (3.6 dB, a peak a quarter chip from the nearest cell at the edge of a bin).

=========  ========  =========  =================  ===============  ===============
C/N0       Mode, D   Ratio      ``job_threshold``  Detection, mean  Detection, worst
=========  ========  =========  =================  ===============  ===============
45 dB-Hz   strong    18.17      1,190,789          0.72             0.25
30 dB-Hz   weak 200  1.445      94,700             0.99             0.46
=========  ========  =========  =================  ===============  ===============

The losses are the code phase grid (1.15 dB mean, 2.54 dB worst), the bin edge
(0.29 dB mean, 0.91 dB worst), the 4-bit samples (about 0.1 dB) and data bit
edges inside a snapshot (0.15 dB for GPS). These detection figures are analytic
as well and still wait for the model runs.

Registers
---------

The bank answers on the core register bus at 0x6000 to 0x60FF. All registers
are read-only, and writes are ignored. Read data is registered on the cycle
after the request and held until the next request, which the hub may therefore
sample late. A write request and an unused address in the range read as zero,
and the counters wrap at 2^32.

==========  ===================  ==================================================
Address     Name                 Content
==========  ===================  ==================================================
0x6000      SEARCH_STATUS        bits 3:0 searcher busy, bits 7:4 result waiting,
                                 bits 11:8 weak mode of the current job
0x6001      SEARCH_JOBS          jobs taken since reset
0x6002      SEARCH_FOUND         results with ``res_found`` set
0x6003      SEARCH_MISSED        results with ``res_found`` clear
0x6010+i    SEARCH_JOB_i         searcher i: bits 5:0 channel, bits 9:8 band,
                                 bits 15:10 current pair, bits 31:16 current dwell
                                 (from 0, moving on when the next snapshot of the
                                 pair starts)
==========  ===================  ==================================================

Reset
-----

A clk_core reset clears every searcher at once. A job in progress is lost
without a result, and ``job_ready`` and ``res_valid`` are low while the reset
is asserted. ``job_ready`` rises on the second cycle after the reset ends, so a
job offered in the first cycle waits one cycle. The snapshot, presum and cell
stores are not cleared, because every job writes them before it reads them,
and a job after a reset gives the same result as on a searcher that was never
reset.

Resources
---------

A searcher has 19 block RAMs: 10 for the snapshot (ten banks of 4,096 × 4
bits), 4 for the presums (2,048 × 9 bits for each of I and Q of two bins), 4
for the cell store (two stores of 4,096 × 9 bits) and one for the carrier
table. The table is the lanes' table of 512 words with C and D side by side,
and the two bins read it on the two ports. Its four multipliers form the
wipe-off products of the two bins during replay and the two squares of the cell
metric during correlation.

The 40 correlator accumulators sit in five carry chains, I and Q of four phases
in each (``acq_accumulator``). The replica value of the phase picks add,
subtract or hold inside the LUTs of the chain, and each sum starts with a half
cell that blocks the carry of the sum below and makes the carry-in of a
subtraction. The placer adds a start and an end cell to every carry chain, so
sharing one chain among eight sums saves those cells seven times. The drain
reads the top 12 bits of one phase a cycle through a tree of 2:1 LUTs and the
slice multiplexers (``acq_drain``). The serial multiplier's gated adder, the
add and subtract that make both bins' code words and carrier words, and the
peak compares are carry chains with the select inside their LUTs as well. The
carrier words and the code words of the two bins take turns on one adder, one
cycle apart, because the words change at least four cycles before they are
used. Counters and sums that load a job value, wrap or shift take the choice
into their carry LUTs too (``acq_select_add``, ``select ? alternative : a +
b``). These are the bin offset, the count and sum that make Δ, the schedule
count, the pair sum with its noise shift, the cell reference phase, the presum
address and the count of phases left.

Every one of these modules has a behavioural branch that simulation uses, and
``make acq-cells-check`` proves each synthesis branch equal to it with Yosys's
SAT solver on Yosys's cell models (the accumulators by induction over their
registers). ``make acq-select-check`` does the same for ``acq_select_add`` at
every width the searcher uses. Both checks must fail with one cell function
changed.

The job values that every searcher would derive alike (the clamped N, N - 1,
2N + 32, the noise shift L, the LFSR step limits, the band ratio, the clamped
pair and dwell counts and the LFSR feed below) are formed once in
``search_bank``. Each LFSR
is kept as its state XOR its initial state, so a reload is a clear and a step
adds the constant ``(init >> 1) ^ (init[0] ? mask : 0) ^ init``. The RAMs are
marked so that synthesis adds no logic for a read and a write of one address
in one cycle, which never happen (a drained cell is read three phases before it
is written, and capture, replay and correlation do not overlap on one store).

Placed and routed alone (``flow/ooc/run_ooc.sh``, as ``make acq-ooc``, 120 MHz,
grade 8, seeds 1 to 3), one searcher packs into 3,003 LUT4 cells including carry
logic and 2,998 flip-flops and runs at 141.8 and 134.4 MHz on seeds 1 and 2, and
on grade 7 at 122.0 and 124.2 MHz. Its slowest paths run through an
accumulator chain. On seed 3 the static placer did not legalise the block
RAMs. The whole bank
(``make synth-acq``, packed alone) needs 12,886 cells and 12,079 flip-flops.
The plan estimated 2,000 LUTs per searcher. The accumulators with
their chain cells take 860 cells, the drain 264, and the NCOs, the presum
sums and their saturation, the tag, the serial multiplier, the cell pipeline,
the two LFSRs and the control most of the rest. The searcher's area record in
runs/ has the steps and the checks.
