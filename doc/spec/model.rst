Bit-exact model
===============

The model in ``model/`` is a C++17 library with a C interface. It computes
what the image computes from the ADC codes onwards, bit for bit: the capture
stage (requantizer, interval statistics, AGC and sigma-delta), the lanes with
their dump records and collector order, the searchers, the loop engine with
the channel sequencer, the quality monitor, the tag rules and the record and
frame formats. In front of that it synthesizes four-band IF at the VGA inputs
and holds the VGA and ADC device models that the testbench shares, so a
scenario runs through the same integer arithmetic in the model and in the
testbench. Closed around all of it, the model runs the whole receiver and
gives the figures of the requirements.

Everything that is bit-exact is integer arithmetic. Floating point is used
only where the image has none, in the signal synthesis and in the tables that
the model builds once (carrier table, VGA gain law).

Layout
------

==============================  ======================================================
File                            Content
==============================  ======================================================
``include/adamello_model.h``    C interface for Verilator DPI and tools
``src/formats.h``               widths, counts and codes, the same as ``gnss_pkg``
``src/codes.*``                 code generator of the lanes and the host's conversion
                                of code descriptions to lane registers
``src/lanes.*``                 lane contexts, carrier table, dump records, lane bank
``src/searcher.*``              searcher arithmetic and the bank of four
``src/frontend.*``              VGA and ADC devices, capture stage, closed capture loop
``src/scenario.*``,             scenario parser and IF synthesizer
``src/synth.cc``
``src/records.*``               channel, band and event records, frame headers and
                                whole frames, tag extension and the start window
``src/loop_engine.*``           per-dump arithmetic of the loop engine
``src/sequencer_*.cc``          housekeeping of the channel sequencer
``src/quality_monitor.*``       C/N0, records, verdicts and events
``src/receiver_chain.*``        the receiver in closed loop, the host's channel setup
``figures/``                    figure programs, run by ``make figures``
``src/capi.cc``                 the C interface over these classes
``tools/``                      ``adm_scenario``, ``adm_replay``, ``adm_lanes_run``
``tests/``                      unit tests, run by ``make model-test``
==============================  ======================================================

``make model-build`` builds ``build/model/libadamello_model.a``, a shared
library, the tools and the tests with g++ 12 and ``-O2``. It never uses
``-march=native``, so results do not depend on the machine.

Band plan and IF synthesis
--------------------------

Every band is sampled real at 40 Msps. The front-end LOs are low-side and
derived from the 10 MHz reference, which puts every IF between 6 and 14 MHz,
in the first Nyquist zone, with the spectrum upright.

==========  =================  ===========  =====================  ============
Band        Carrier (MHz)      LO (MHz)     IF (MHz)               Code rate
==========  =================  ===========  =====================  ============
GPS L1      1575.42            1566.0       9.42                   1.023 Mchip/s
GLONASS L1  1602 + 0.5625 k    1592.0       10.0 + 0.5625 k        0.511 Mchip/s
GPS L2      1227.60            1218.0       9.60                   1.023 Mslot/s
GLONASS L2  1246 + 0.4375 k    1236.0       10.0 + 0.4375 k        0.511 Mchip/s
==========  =================  ===========  =====================  ============

GLONASS channels run from k = -7 to +6, so GLONASS L1 spans 6.06 to 13.38 MHz.
The carrier word of an IF ``f`` is ``round(f / 40 MHz × 2^32)``, so GPS L1 at
zero Doppler has the word 1,011,464,798.

Each satellite has a line-of-sight range ``ρ(t) = ρ0 + v t + a t²/2 + j t³/6``.
Its transmit time is ``τ = t_0 + t - ρ(t)/c``, and code, data and carrier all
follow from it, so Doppler, code Doppler and vehicle acceleration are
consistent on L1 and L2. At sample ``n`` of true time ``t_n`` the IF phase is
``f_c τ(t_n) - f_LO n / 40 MHz``. The LO phase follows the sample count
because LO and sample clock share the reference.

=========  =====================================================================
Signal     Generation
=========  =====================================================================
GPS C/A    G1 XOR G2 delayed by the PRN's table delay, 50 bps data in 20 ms
           bits aligned to code periods
GLONASS    the 511-chip code, 50 bps bits XOR a 10 ms meander
GPS L2C    CM and CL chips alternate in 1.023 Mslot/s, CM first at every 20 ms
           boundary, with 20 ms data symbols on CM and none on CL
=========  =====================================================================

A real tone of amplitude ``A`` in white noise of variance ``σ²`` over the
Nyquist band has ``C/N0 = A² × 40 MHz / (4 σ²)``, so the model sets
``A = 2 σ sqrt(C/N0 / 40 MHz)``. For GPS L2 the C/N0 is that of CM and CL
together, so tracking CM alone sees 3.01 dB less. The noise is Gaussian
(xoshiro256** with a ziggurat), white over the Nyquist band and independent per
band. The default ``σ`` is 256 in the int16 units of the VGA input.

A CW jammer is a tone at an offset from the band carrier. A wideband jammer is
complex Gaussian noise through a boxcar of ``round(40 MHz / width)`` samples,
mixed to its offset. Both are given as JNR, their power against the thermal
noise power of the band. Blockage attenuates every satellite of the chosen
bands by a stepped loss and leaves the noise alone.

The sample clock runs at ``40 MHz × (1 + ε)``, with ε from the reference or the
TCXO. At a switch, true time jumps by the given time step (below one clk_core
period, 12.5 ns) and every carrier gains the given phase step. The switch is
stamped at its first sample, and δ is reported as ``ref_ppm - tcxo_ppm`` unless
the scenario gives the monitor's own value, so a residual of δ can be set. For
example, a TCXO 2.5 ppm low has δ = +2.5 ppm, which is 2,748,779 in units of
2^-40, and moves every GPS L1 signal up by 3.94 kHz.

VGA and ADC devices
-------------------

These are external devices, so their figures are assumed. The testbench calls
the same functions through DPI.

=========================  ===================================================
Item                       Model
=========================  ===================================================
VGA control filter         two RC stages of 256 samples (6.4 µs) each, on the
                           ``vga_sd`` pin, in integers:
                           ``y1 += ((pin << 24) - y1) >> 8``,
                           ``y2 += (y1 - y2) >> 8``, gain word ``y2 >> 8``,
                           both stages starting at the reset word 16,384
VGA gain, assumed          1/16 at the reset word, rising 1 dB every 410 words
ADC, assumed               ``u = 128 + floor(input × M(w) / 2^20)``, clipped to
                           0..255 with the over-range bit set when clipped,
                           ``M(w) = round(65,536 × 10^((w - 16,384) / 8,200))``
ADC latency, assumed       ``L = 5`` encode edges, as in the sample path
=========================  ===================================================

The pin level seen at encode edge ``n`` is the sigma-delta bit of step
``n - 1``, and the gain it gives converts sample ``n``. With ``σ = 256`` the ADC
noise is 16 LSB rms at the reset word, and the AGC raises it to its setpoint of
about 24 LSB in about 10 ms (band statistics of ``scen_smoke``).

Lanes and dumps
---------------

``LaneBank`` holds the 48 contexts and applies a command stream in which each
command carries the tag of the first sample that it affects. It runs sample
words in blocks, the contexts in parallel, and returns the dumps that end in
the block in collector order (end sample, then channel). Within a context the
products of the samples between two code steps are summed first and weighted
by the replicas once, which is exact because the replicas change only at a
code step or a command.

Where the lane section leaves a choice, the model takes these rules, and the
lane RTL must take the same:

* The start sample loads ``psi`` without an increment, so dump 0 carries the
  loaded code phase. ``phi`` is used and then incremented by the loaded word.
* At the start of an epoch the code step uses the old ``g``. The pending
  words are then moved into use before the first sample's carrier increment,
  so ``phi`` at the next epoch's first sample is ``phi + f × n`` with the ``f``
  of the dump.
* The pending words are read when their epoch starts, not when COMMIT
  arrives. A late commit sets the late flag of the epoch whose words it sets.
* START arms a stopped context. A START or a phase write sent to a running
  context is ignored, so the context keeps its epochs and phases. STOP clears
  the context at once.
* The period flag is set when LFSR 1 reloads on any chip step of the epoch,
  including the step that begins it.
* Code registers, TAPS and NOISE_BAND act at once. The band of a dump is the
  band select at its end.

Searchers
---------

``Searcher`` follows the searcher section exactly: snapshot, bins, presums,
local code, 20-replica correlation, cell store with saturation, code advance
in the weak mode, peak order, noise and threshold test. The circular
correlation of the presums with the replica is computed through a
power-of-two transform of at least 4N points, which is twelve times faster
than the direct sums. Its results are rounded to integers, and if any of them
lies more than 0.25 from an integer the bin is redone with the direct sums,
so the metric is always the exact integer one. ``SearchBank`` gives
queued jobs to the lowest free searcher. The searcher section fixes every
result by the tag of the first snapshot, so the model takes that tag from its
caller. In closed-loop runs it starts a job 70 samples after it was queued,
the longest setup that the section allows, and offers the result at the bound
that the section gives. These two times
are model timing, not RTL cycles, and nothing bit-exact depends on them.

Scenario format
---------------

A scenario is a text file in ``tests/cases/`` named ``scen_*.txt``. Each line
is a keyword followed by ``key=value`` pairs, and ``#`` starts a comment. Times
are seconds from the first sample, and a bad line stops the parser with the
file and line number.

=============  ==============================================================
Keyword        Parameters
=============  ==============================================================
``duration``   ``seconds`` (required)
``seed``       ``value``, for noise, data and unset carrier phases
``time``       ``tow``, system time at the first sample (default 10 s)
``noise``      ``sigma`` (default 256), ``bands`` (list or ``all``)
``clock``      ``ref_ppm``, ``tcxo_ppm``, ``start`` (``ref`` or ``tcxo``)
``switch``     ``time``, ``to`` (``ref`` or ``tcxo``), ``time_step_ns``,
               ``phase_step_deg``, ``delta_ppm``
``sat``        ``system`` (``gps`` or ``glonass``), ``prn``, ``k``,
               ``bands`` (``l1``, ``l2`` or ``l1,l2``), ``cn0``, ``cn0_l2``,
               ``range`` (m), ``velocity`` (m/s, positive receding),
               ``accel`` (m/s²), ``jerk`` (m/s³), ``phase``, ``phase_l2``
               (cycles), ``data`` (``random``, ``none``, ``ones``),
               ``cm_init``, ``cl_init`` (octal)
``cw``         ``band``, ``offset`` (Hz from the band carrier), ``jnr`` (dB),
               ``start``, ``stop``
``wideband``   as ``cw`` plus ``width`` (Hz)
``block``      ``time``, ``loss`` (dB, from that time on), ``bands``
=============  ==============================================================

Band names are ``gps_l1``, ``glo_l1``, ``gps_l2`` and ``glo_l2``. The CM and CL
initial states are typed in for PRN 1 only (742417664 and 624145772 octal),
and a unit test checks them against their end states (552566002 after 10,229
steps and 267724236 after 767,249 steps). Other GPS L2 satellites need
``cm_init`` and ``cl_init``. The scenarios of this repository use later states
of the same register as test codes, which are not the assigned codes.

For example, one strong satellite in each band for 20 ms:

.. code-block:: text

   duration seconds=0.02
   sat system=gps prn=1 bands=l1,l2 cn0=50 range=20512345.6 velocity=-412.5 accel=1.5
   sat system=glonass prn=3 k=-3 bands=l1,l2 cn0=50 range=19876543.2 velocity=233.1

Tools
-----

``adm_scenario SCENARIO`` writes the streams that a testbench reads. ``--if``
writes the VGA inputs (int16, little-endian, bands 0 to 3 for each sample),
which the testbench's VGA and ADC models turn into ADC codes under the RTL's
own AGC. ``--adc`` writes the ADC codes of the model's closed loop (five bytes
a sample, the four codes and the over-range bits), ``--words`` its sample words
(uint16) and ``--stats`` its band statistics. ``--samples`` cuts the run short
and ``--first-tag`` sets the tag of the first sample.

``adm_replay`` runs one unit on inputs that a testbench recorded, for checks
that compare files rather than calling the model through DPI.

===========  =========================================  ======================
Unit         Inputs                                     Outputs
===========  =========================================  ======================
``capture``  ``--adc`` ADC codes                        ``--words``, ``--stats``
``lanes``    ``--words``, ``--commands``                ``--dumps``
``search``   ``--words``, ``--jobs``                    ``--results``
===========  =========================================  ======================

Every form takes ``--first-tag``, the tag of the first sample of its input.
A command file has one command a line, ``tag lane ctx addr data``, and a job
file one job a line, the searcher, the tag of its first snapshot and the 17
job fields. Replaying the ADC codes of ``scen_smoke`` gives the same words and
statistics as the closed loop that wrote them, byte for byte.

``adm_lanes_run SCENARIO`` runs the closed capture loop into 48 lane channels,
each started from the scenario's truth at its code phase and Doppler and left
open loop, and prints the C/N0 that each channel's prompt and noise replicas
give. ``--dumps`` writes the dump records (21 words each). It is the speed
check of the model.

C interface
-----------

The interface uses only DPI-safe types, so each function can be imported
into SystemVerilog as it stands. Handles are ``chandle``.

=======================================  =====================================
Functions                                Use
=======================================  =====================================
``adm_code_gps_ca``, ``_glonass``,       the seven code registers of a lane or
``_gps_l2cm``, ``_gps_l2cl``             a search job
``adm_carrier_cos``, ``_sin``            carrier table entries
``adm_tag_extend_past``,                 the two tag rules
``adm_tag_start_ok``
``adm_scenario_open``, ``_read``,        IF at the VGA inputs, switch stamps
``_switch``, ``_close``
``adm_vga_step``, ``adm_adc_convert``    VGA and ADC device models
``adm_frontend_sample``, ``_pin``,       capture stage from ADC codes, open
``_band_stat``, ``_reg_write``           loop
``adm_capture_open``, ``_read``,         scenario, devices and capture stage in
``_band_stat``                           closed loop
``adm_lanes_command``, ``_sample``,      lanes from sample words and tagged
``_pop_dump``                            commands, dumps in collector order
``adm_search_job``, ``_sample``,         one searcher from sample words and the
``_pop_result``                          tag of the job's first snapshot
``adm_loop_table_write``, ``_start``,    loop engine from dumps, status words
``_dump``, ``_pop_command``              and lane commands
``adm_quality_dump``, ``_status``,       quality monitor from dumps, status
``_band_stat``, ``_pop_record``          words and band statistics, records
``adm_record_channel``, ``adm_crc32``,   record and frame header encoders and
``adm_frame_header``, ``_check``         checks
=======================================  =====================================

Verilator cannot pass a dynamic array to a DPI open array, so the testbench
feeds samples one at a time (``adm_lanes_sample``, ``adm_search_sample``,
``adm_scenario_next``, ``adm_capture_next``). The library buffers them and runs
blocks of 4,000 samples, and a pop runs whatever is buffered first. A lane
command must therefore be given before the sample of its tag. The block forms
with pointers (``adm_lanes_run`` and the like) are for C and C++ callers.
``make model-dpi`` builds a small Verilator testbench that imports the
interface and checks a few values, once as it stands and once with a wrong
PRN, where it must fail.

Each RTL unit can be checked alone with these entry points. The testbench
records what reached the unit (ADC codes, sample words with tags, lane
commands with the tag of the sample they first affect, search jobs with the
tag of their first snapshot) and compares the unit's outputs with what the
model makes of the same inputs.

Unit tests
----------

``make model-test`` runs every test and then runs them all again on a
deliberately wrong input (``--wrong``), where each test must fail. A test that
passes on its wrong input fails the target.

=====================================  ===========================================
Test                                   Checks
=====================================  ===========================================
``ca_first_ten_chips``                 first ten chips of all 32 C/A codes against
                                       the octal values of the interface
                                       specification (PRN 1 is 1440)
``ca_full_period_...``                 Galois pair against G1 and the delayed G2
                                       over two periods, all PRNs
``glonass_code_start``                 the group 111111100 and the 511-chip period
``l2c_prn1_end_states``                CM and CL end states of PRN 1
``l2cm_short_cycle_and_idle_chips``    reload after 10,230 own chips, idle chips
``carrier_table_entries``              ten entries worked out by hand, no zero
``nco_epochs_and_phases``              2,046 half-chip steps per C/A epoch, phases
                                       carried exactly from dump to dump
``prompt_takes_the_peak``              prompt peak, early and late balanced,
                                       noise replicas below the prompt
``rotation_sign``                      +100 Hz turns +36 degrees per ms
``commit_rule_and_late_flag``          k+2 commit and the late flag
``stop_and_restart``                   no dumps after STOP, restart at a tag
``start_while_running``                a START and a phase write to a running
                                       context change nothing
``dump_order``                         equal end samples leave by channel
``dump_record_words``                  every field of the 21 words
``sums_against_direct_formula``        three epochs of sums against a direct
                                       evaluation, sample by sample
``crc32_check_value``, records         CRC-32 of "123456789", record round trips
``frame_header_crc``                   magic, CRC, bytes 32 to 35 outside the CRC
``frame_build_and_parse``              a full sample frame and a record frame
``past_only_extension``,               the review's examples of both tag rules
``start_window``
``scenario_rejects_bad_lines``         parser errors
``search_constants``                   Δ, bin step, code word, K values
``search_replica_periods``             local code of one period, idle chips
``search_fast_correlation_exact``      transform and direct correlation agree
                                       on presums at both limits
``search_strong_detection``            50 dB-Hz at +1,200 Hz: bin, tag, phase
``search_weak_detection``              42 dB-Hz over four dwells, the pair beside
                                       the signal stays below the threshold
``synth_cn0``                          45 dB-Hz measured within 0.5 dB
``synth_doppler``                      300 m/s closing gives +1,576.5 Hz
``synth_clock_offset``                 a +2 ppm clock moves L1 by -3.15 kHz
``synth_switch_stamp``                 stamp, δ, a 90 degree step and the
                                       3.94 kHz move of a switch to the TCXO
``l2cm_lane_every_epoch``              GPS L2 CM through a lane: the prompt in
                                       odd and even epochs, noise replicas free of
                                       the signal
``requantizer_examples``               the examples of the sample path, symmetry
``agc_step_and_timing``                M of one interval, the step, the tag at
                                       which the new gain drives the sigma-delta
``sigma_delta_density``                exactly G ones in 65,536 steps
``vga_and_adc_devices``                ADC codes and clipping, 1 dB per 410 words,
                                       filter settling
``capture_loop_settles``               noise alone settles at the setpoint
``loop_atan_entries_and_quadrants``    the arctangent entries of the loop
                                       section, every quadrant, wide operands
``loop_envelope_and_control_word``     the DLL envelope and the CONTROL example
``sequencer_start_example``            the start from a detection of the
                                       sequencer section, to the sample
``loop_settling_drops_fll``            after a switch the settling set runs
                                       its FLL for SETTLE_FLL dumps, then
                                       the PLL alone, then the track set
``quality_log_and_cn0``                logarithm entries, 30 and 60 dB-Hz
``quality_interference_hysteresis``    a 4 dB gain drop sets interference on
                                       the eighth statistic, the return clears
                                       it
``quality_reference_start``            the C/N0 reference starts at the band's
                                       C/N0 with the first channel in track
=====================================  ===========================================

The tests take about 3 s, and the Verilator build of ``model-dpi`` about 15 s
more when the library has changed.

Speed
-----

Ten seconds of ``scen_four_band_45`` through the closed capture loop and all
48 lane contexts took 86 s on six threads while the machine carried a load of
about ten (the speed record in ``runs/``). The figure runs add the loop engine and
quality monitor, which are not measured yet.

Receiver in closed loop
-----------------------

The loop engine, the sequencer and the quality monitor are modelled in
``src/loop_engine.*``, ``src/sequencer_housekeeping.cc`` and
``src/quality_monitor.*``, each following its section. ``Receiver`` in
``src/receiver_chain.*`` closes the loop around the signal side. It works in
blocks of 4,000 samples (0.1 ms), and in each block it

1. runs the capture loop and passes the band statistics to the quality monitor,
2. loads every switch stamp that falls in the block,
3. runs the lanes and the searchers on the block's sample words,
4. gives every dump to the quality monitor and the loop engine, and the
   resulting channel status back to the quality monitor,
5. runs one round of housekeeping, which visits every channel once, and
6. hands all lane commands to the lanes with the tag of the block's end.

Words made from dump ``k`` therefore reach the lane at most 0.1 ms after the
epoch ended, well before epoch ``k + 2``. The cycle timing of the RTL is not
modelled, so closed-loop runs agree with the RTL in their arithmetic but not
in which sample a start or a job happens on. Where the two sections leave a
choice, the model reads them as follows:

* The discriminators of the dump that declares bit synchronization see the
  channel as not yet synchronized, so its FLL error is computed normally.
* The histogram counts a dump only when it and the dump before were
  included. The block and noise sums skip excluded dumps, while blocks close,
  decisions happen and ``b`` and ``w`` advance on every dump.
* The loss count changes only on dumps of a channel that was already in
  track.
* A stale detection leaves the channel in search for a new job, and a stale
  hand-over returns a linked channel to idle.
* A recomputed start is sent in the same visit when it passes, where the RTL
  sends it on a later visit. The model's round of visits is 0.1 ms, longer
  than the 2,048 samples of margin in a start, so a later visit would miss
  every recomputed start. This is model timing only.

``write_channel`` fills the channel table as a host would: the code registers
of the lane section, ``CARRIER_IF`` from the band plan, ``CODE_RATE`` of twice
the chip rate, ``CODE_AID = 2 f_chip / f_carrier × 2^40``, ``RF_CARRIER =
f_carrier / 40 MHz × 2^24``, bin pairs for ±5.5 kHz at GPS L1 scaled by the
carrier, further pairs for a TCXO tolerance of ±2.5 ppm, and the CONTROL word
with sets 0, 1 and 2, a bit period of 20 (10 for GLONASS) and 20-epoch
decisions. A GPS L2 channel is linked to the L1 channel of its satellite.

Figures
-------

``make figures`` builds the programs in ``model/figures/``, runs each one and
writes its record to ``runs/figure-*.md``. The target fails when any figure
misses, after all have run. The programs use eight threads.

========================  ====================================================
Program                   Figure
========================  ====================================================
``fig_lock45``            lock within 10 s and C/N0 within 1 dB at 45 dB-Hz,
                          on the reference and from a cold TCXO start
``fig_weak30``            acquisition and hold at 30 dB-Hz with the
                          acquisition time
``fig_noise_only``        lock flags of noise-only channels on their decisions
``fig_switch``            re-lock after a reference switch, and the search
                          centre on each clock with a TCXO offset of each
                          sign. A seed given as the second argument replaces
                          the scenario's own.
``fig_verdicts``          blocked-antenna and interference verdicts, and none
                          in 60 s of nominal signals
========================  ====================================================

The last full run of ``make figures`` (model sources of commit 6e56f8f, about
21 minutes on eight threads at a machine load near 20) gave the first results
below. The lock and switch figures were then run again on the sources of commit
ca6c05f, which take the section's new settling set and require carrier lock
before track, and the table gives those.

======================  =========  ===================================================
Figure                  Result     Figures
======================  =========  ===================================================
Lock and C/N0 at        met        25 of 25 signals locked in 2.10 to 3.29 s with C/N0
45 dB-Hz                           0.16 to 0.81 dB low, TCXO cold start locked in
                                   2.31 to 2.96 s
30 dB-Hz                met        all six acquired in 2.7 to 8.2 s (mean 4.5 s) and
                                   held to the end, in track from 8.0 to 27.1 s
Noise-only lock flags   met        0 flagged in 13,632 decisions, 95% bound 0.022%
Reference switch        met        all seven channels re-lock in 15 to 38 ms on
                                   the tracking error, 63 of 63 in 12 to 51 ms over
                                   seeds 1 to 9. Search centre met on both clocks
                                   with both TCXO signs
Verdicts                met        blockage in 270 ms, interference in 25 ms (3 dB)
                                   and 11 ms (4 dB), none in 60 s of nominal signals
======================  =========  ===================================================

Each record in ``runs/`` gives the cause of its misses, and the earlier runs are
kept beside the current ones. The 30 dB-Hz figure was missed until pull-in got
its three steps (loop engine section): a frequency discriminator on 1 ms sums
alone was too noisy there. The lock and 30 dB-Hz figures above come from the
model of commit 393f4a6. The switch figure comes from the model of commit
80073a9 with the two-stage settling of the loop engine section, and it judges
re-lock on the tracking error, the synthesizer's carrier phase less the lane's
replica phase. The rule of 20 dumps within 15 degrees on the prompt's own phase
is listed beside it and met 100 ms in 57 of 63 cases, because the thermal noise of a GPS
L2 CM prompt (10.2 degrees rms at 45 dB-Hz) alone fails a run of 20 dumps with
p = 0.95. The loop engine part of the model was compared dump
by dump with a separate reference implementation of that section, kept outside
the repository, on GPS L1 traces through acquisition, tracking and a switch
(7,466 dumps), with no difference in any lane command or status word, so the
misses are the section's behaviour rather than the model's.
