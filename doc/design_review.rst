Design review
=============

The architecture was reviewed against the requirements before design work, and
a second set of cases worked from the plan followed while the design was being
built. Both worked concrete cases through the plan by hand and kept only faults
they could show. The table below holds every finding with its failing case,
its severity, what was changed and the test or run that covers it. The last
column says what was run and its result, and says plainly where nothing was
run yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 38 26 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - A weak-signal search that sums snapshots per cell needs the whole
       grid (31 bins × 2,046 phases), about 62 block RAMs per searcher and 246
       for the device. Over the 18 s of a 30 dB-Hz search, 250 Hz of residual
       Doppler also walks the peak by 3 chips.
     - The weak-signal mode sums fresh snapshots for one bin pair at a time
       in a 4,092-cell store and advances the code phase by the bin's code
       Doppler. A searcher needs 18 block RAMs.
     - Model figure at 30 dB-Hz: all six satellites acquired in 2.7-8.2 s
       and held. Searcher synthesis: 19 block RAMs each, 76 in all.
   * - R2
     - serious
     - With only the 16-bit count, two snapshots 90 ms apart differ by 61,056
       instead of 3,600,000 samples, and the code is advanced by 538 chips
       too many.
     - Searchers latch 48-bit snapshot tags. Detections, starts and the loop
       engine carry 48-bit tags, and a start tag outside the lane's window is
       flagged.
     - ``tb-loop``: a start after a count jump is rejected and flagged;
       ``tb-top-short``: GPS L1 and GLONASS L1 acquired with snapshot-to-
       start intervals of 4.5 and 2.0 wraps. Pass.
   * - R3
     - serious
     - clk_mem and a separate 50 MHz eMMC clock from another PLL output were
       to be timed as related, which nextpnr does not do, so the recording
       crossed between them unchecked.
     - There is no eMMC clock. The controllers run in clk_mem with a 50 MHz
       enable, and the device clock leaves through an ODDRX1F.
     - eMMC controller routed alone with the 50 MHz enable at 120.0-129.2
       MHz; eMMC I/O budget in the eMMC section. The routed crossing list
       of the whole image is not available (the image does not fit yet).
   * - R4
     - serious
     - A reference at half or double frequency, a 1 ppm step or a ringing
       input keeps edges coming, so a monitor of missing edges alone marks
       nothing.
     - Four failure signs: missing edges, edge count out of window, PLL_R
       unlocked, δ out of band. PLL_R runs its VCO at 720 MHz to bound the
       overspeed.
     - ``test-host-reference``: stopped, halved, doubled, unlocked, 1 ppm
       step and 3% offset detected within their limits, each requalified.
       Pass. Model run of tracking through each: not run.
   * - R5
     - serious
     - A clk_mem reset cleared the clock select and δ, so clk_core switched
       with no correction and no mark.
     - Select, last good δ, switch-back enable, REF_OUT divider and encode
       toggles are reset at power-on only. The first frame after a domain
       reset restates the reference state.
     - ``test-host``, ``tb-mem-host``, ``tb-capture`` and ``tb-top-
       short``: each domain reset alone in mid-traffic, accesses right
       after. Pass.
   * - R6
     - serious
     - At a switch the time step of up to one core period is a carrier phase
       step of up to 19.7 cycles at L1, and straddling dumps fed the loops.
     - The switch is stamped with the sample count, straddling dumps are kept
       from the loops, and the model takes the stamp as an input.
     - Model switch figure on the two-stage settling (model of 80073a9
       with that change): all seven channels re-lock in 15-38 ms on the
       tracking error, and 63 of 63 cases in 12-51 ms over seeds 1-9.
       ``tb-loop-settle``: loop_top matches the model bit for bit through
       a switch with all 48 channels in track. Pass. A top-level run
       through a switch with channels in track: not run.
   * - R7
     - serious
     - An update at address 0 with a good CRC that cannot run the host port
       boots forever.
     - The fallback sits at address 0 and starts the update as a trial, and
       at every power-up only once the host has confirmed it.
     - ``test-host`` and ``tb-mem-host``: write order, read-back digest,
       trial, confirmation, interrupted update. Pass. A built bitstream
       has not been put through the flash-image check.
   * - R8
     - serious
     - With the count joined at capture, every tag was late by the ADC
       latency against PPS.
     - A tag is the count of the sample's encode edge. The ADC latency and
       capture cycles are assumed figures that offset the count.
     - ``tb-capture`` and ``tb-top-short``: the tag of the sample taken
       at a PPS edge is exact. Pass.
   * - R9
     - serious
     - The ordinary switch back to a qualified reference stepped the local
       oscillators without a mark.
     - Every switch, in either direction, is stamped, corrected and marked.
     - Testbench switch to the reference during a recording: not run,
       because no top-level run reaches a qualified δ (1.78 s).
   * - R10
     - serious
     - A window of ±7.5 kHz left too little for clock error, so on the TCXO a
       satellite at 8.4 kHz was outside every search.
     - The search centre follows the clock in use and the span covers the
       TCXO tolerance when δ is not valid (corrected again by S2).
     - Model lock figure: TCXO cold start at its tolerance locks in
       0.71-1.62 s. Met.
   * - R11
     - minor
     - A searcher fixed to GPS L2 would sit idle, because L2 is never searched
       blind.
     - Searchers take a band select per job from one queue.
     - ``tb-search``: GPS L1 jobs on searchers that had run GLONASS jobs.
       Pass.
   * - R12
     - minor
     - 48 channels at 1,600 cycles plus collection took 96% of a millisecond.
     - At most 1,400 cycles per channel, δ correction included.
     - ``tb-top`` burst run: 48 dumps within 128 samples, loop busy
       36,760 of 80,000 cycles, no late flag; ``tb-loop`` 53,632 cycles.
       Pass.
   * - R13
     - minor
     - A device that stops answering held its frame forever.
     - After a set number of attempts the frame moves to the other device and
       the failed one is left out.
     - ``tb-mem-record`` scenario with one device dead. Pass.
   * - R14
     - minor
     - Verdicts in frame headers describe samples older than the frame.
     - Verdicts travel only in tagged band and event records.
     - Model verdict figure: blockage in 270 ms, interference in 11-25
       ms, none in 60 s nominal. Met. Verdict tags are checked in ``tb-
       quality``.
   * - R15
     - minor
     - Tracking only the CM chips reports GPS L2 C/N0 3.01 dB low.
     - The quality monitor adds 3.01 dB for idle-interleaved codes.
     - Model lock figure: GPS L2 C/N0 within 0.6 dB at 45 dB-Hz. Met.
   * - R16
     - minor
     - Dump buffers in registers bring a lane to about 1,700 flip-flops.
     - Dump buffers go in the lane block RAM, and the resource table has a
       flip-flop column.
     - Synthesis: a lane holds 1,482 flip-flops with its code settings in a
       second block RAM (2,109 before), against about 1,250 expected; the
       sums sit in distributed RAM. Listed as above the estimate.
   * - R17
     - minor
     - 80 and 100 MHz from one PLL force its VCO to 400 or 800 MHz.
     - clk_mem comes from its own PLL on the TCXO.
     - Clock and reset plan with the settings of PLL_R, PLL_T and PLL_M.
   * - R18
     - minor
     - Marks began at detection, after samples that could already sit in a
       closed frame.
     - The event record carries the tag range from the last sample known
       good.
     - ``test-host-reference``: lookback of 420 samples for edge and lock
       signs and 4,260,000 for the δ band; the quality monitor takes the
       larger of it and its register.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 38 26 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - A confirmed update that later fails its CRC is restarted by the
       fallback at every load, so the device reloads without end and the host
       port never stays up.
     - The fallback writes an attempt mark before each start, which the
       running update clears. A fallback that finds the mark set stays up.
       The confirmation is revoked before the slot is erased.
     - ``test-host`` and ``tb-mem-host``: with the attempt mark planted
       away the fallback reloads the bad slot 20 times in 30 ms; with the
       design it reloads once and stays up. Fixed.
   * - S2
     - serious
     - On the external reference the search was centred at -δ × carrier, so
       with δ = +2.5 ppm satellites above +1.6 kHz at L1 were never searched,
       and after fail-over the sign was wrong as well.
     - Centre at zero Doppler on PLL_R and at +δ × carrier on PLL_T.
     - ``tb-loop`` (five cases) and the model switch figure (eight cases,
       both clocks, both TCXO signs). Fixed.
   * - S3
     - serious
     - A doubled reference drives clk_core to about 88.9 MHz for several
       hundred cycles before the switch, above the 80 MHz sign-off.
     - clk_core is constrained at 90 MHz on both grades.
     - ``pins-check`` rejects an LPF with clk_core at 80 MHz. Routed
       timing at 90 MHz: not yet, the image does not fit.
   * - S4
     - serious
     - A clk_core reset that ends on the other cycle parity inverts the
       sample enable against the encode clock.
     - The sample enable comes from the power-on-only phase register of the
       encode toggles.
     - ``tb-capture`` and ``tb-top-short``: resets ending on both
       parities, every later word and tag exact. Fixed (the capture bench
       also found a lost reset-done pulse on one parity).
   * - S5
     - serious
     - A switch just before an epoch leaves that epoch without δ under the
       k+2 rule, and it was neither corrected nor excluded.
     - The epoch holding the stamp and the next one are excluded, and δ takes
       effect two epochs after the stamp through the ordinary commit.
     - ``tb-loop``: a stamp ten samples before an epoch end excludes
       exactly two dumps per channel. Fixed.
   * - S6
     - serious
     - A dump is collected about 40,000 samples after its first sample, so
       the ±32,768 rule extends its tag 65,536 samples into the future.
     - Dump and snapshot tags use past-only extension, and dumps are
       collected within 24,000 samples of their end.
     - ``tb-corr`` and model unit tests: a dump collected 40,000 samples
       after its first sample keeps its tag, also across 2^32. Fixed.

Changes during design
---------------------

Changes to the plan made while building get a row of their own, worked the
same way.

.. list-table::
   :header-rows: 1
   :widths: 5 9 38 26 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - serious
     - With one predefined multi-block write per frame, as the plan had it,
       each frame spends 6.59 µs on CMD13, CMD23 and CMD25 outside the
       device's busy time, and at 40.5 MB/s per device only 1.52 µs per
       65,536-byte frame is free. The pair then carries 80.66 MB/s against
       the 80.911 MB/s of the recording, so the ring fills without end.
     - Writes are open-ended CMD25s. After the CMD13 that confirms a frame
       the write stays open for 1 µs, a frame at the next LBA goes on with
       its blocks and no command, and anything else closes the write with
       CMD12. Reads stay predefined.
     - ``tb-mem-full``: 80.987 MB/s at 40.5 MB/s per device with frames
       queued, the design holds from 40.46 MB/s; the same check reads
       80.659 MB/s on the controller before the change. Met. A device that
       keeps confirmed blocks of an open write in volatile memory until
       CMD12 could lose up to a frame at a power loss; no real device was
       measured.
