Design review
=============

The architecture was reviewed twice against the requirements before design
work. Each review worked concrete cases through the plan by hand and kept only
faults it could show. The table below holds every finding with its failing case,
its severity, what was changed and the test or run that covers it. A finding
whose covering test has not been run yet says so in the last column, which is
updated as runs land.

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
     - Model figure at 30 dB-Hz with the acquisition time; synthesis
       utilization. Not run yet.
   * - R2
     - serious
     - With only the 16-bit count, two snapshots 90 ms apart differ by 61,056
       instead of 3,600,000 samples, and the code is advanced by 538 chips
       too many.
     - Searchers latch 48-bit snapshot tags. Detections, starts and the loop
       engine carry 48-bit tags, and a start tag outside the lane's window is
       flagged.
     - Top-level test of acquisition and hand-over over many wraps of the
       16-bit count, with a start tag outside the window. Not run yet.
   * - R3
     - serious
     - clk_mem and a separate 50 MHz eMMC clock from another PLL output were
       to be timed as related, which nextpnr does not do, so the recording
       crossed between them unchecked.
     - There is no eMMC clock. The controllers run in clk_mem with a 50 MHz
       enable, and the device clock leaves through an ODDRX1F.
     - Routed clock report with every cross-domain path listed; eMMC I/O
       timing budget. Not run yet.
   * - R4
     - serious
     - A reference at half or double frequency, a 1 ppm step or a ringing
       input keeps edges coming, so a monitor of missing edges alone marks
       nothing.
     - Four failure signs: missing edges, edge count out of window, PLL_R
       unlocked, δ out of band. PLL_R runs its VCO at 720 MHz to bound the
       overspeed.
     - Testbench cases for a stopped, halved, doubled, glitching and stepped
       reference; model run of tracking through each. Not run yet.
   * - R5
     - serious
     - A clk_mem reset cleared the clock select and δ, so clk_core switched
       with no correction and no mark.
     - Select, last good δ, switch-back enable, REF_OUT divider and encode
       toggles are reset at power-on only. The first frame after a domain
       reset restates the reference state.
     - Reset of each domain alone in mid-traffic with an access in the first
       cycle after it. Not run yet.
   * - R6
     - serious
     - At a switch the time step of up to one core period is a carrier phase
       step of up to 19.7 cycles at L1, and straddling dumps fed the loops.
     - The switch is stamped with the sample count, straddling dumps are kept
       from the loops, and the model takes the stamp as an input.
     - Model run of re-lock within 100 ms after a 90 degree step with the
       residual of δ; RTL dump match through a switch. Not run yet.
   * - R7
     - serious
     - An update at address 0 with a good CRC that cannot run the host port
       boots forever.
     - The fallback sits at address 0 and starts the update as a trial, and
       at every power-up only once the host has confirmed it.
     - Flash model test of write order, read-back, trial, confirmation and an
       interrupted update. Not run yet.
   * - R8
     - serious
     - With the count joined at capture, every tag was late by the ADC
       latency against PPS.
     - A tag is the count of the sample's encode edge. The ADC latency and
       capture cycles are assumed figures that offset the count.
     - Test of the tag of the sample taken at a PPS edge. Not run yet.
   * - R9
     - serious
     - The ordinary switch back to a qualified reference stepped the local
       oscillators without a mark.
     - Every switch, in either direction, is stamped, corrected and marked.
     - Testbench switch to the reference during a recording. Not run yet.
   * - R10
     - serious
     - A window of ±7.5 kHz left too little for clock error, so on the TCXO a
       satellite at 8.4 kHz was outside every search.
     - The search centre follows the clock in use and the span covers the
       TCXO tolerance when δ is not valid (corrected again by S2).
     - Model cold start on the TCXO at its tolerance limit. Not run yet.
   * - R11
     - minor
     - A searcher fixed to GPS L2 would sit idle, because L2 is never searched
       blind.
     - Searchers take a band select per job from one queue.
     - Top-level test with a search on another band's usual searcher. Not run
       yet.
   * - R12
     - minor
     - 48 channels at 1,600 cycles plus collection took 96% of a millisecond.
     - At most 1,400 cycles per channel, δ correction included.
     - Assertion on loop engine busy time with all 48 dumps on one sample.
       Not run yet.
   * - R13
     - minor
     - A device that stops answering held its frame forever.
     - After a set number of attempts the frame moves to the other device and
       the failed one is left out.
     - Testbench with one device dead during a recording. Not run yet.
   * - R14
     - minor
     - Verdicts in frame headers describe samples older than the frame.
     - Verdicts travel only in tagged band and event records.
     - Blockage and interference tests checking verdict tags. Not run yet.
   * - R15
     - minor
     - Tracking only the CM chips reports GPS L2 C/N0 3.01 dB low.
     - The quality monitor adds 3.01 dB for idle-interleaved codes.
     - Model figure of GPS L2 C/N0 within 1 dB. Not run yet.
   * - R16
     - minor
     - Dump buffers in registers bring a lane to about 1,700 flip-flops.
     - Dump buffers go in the lane block RAM, and the resource table has a
       flip-flop column.
     - Synthesis utilization with flip-flops per unit. Not run yet.
   * - R17
     - minor
     - 80 and 100 MHz from one PLL force its VCO to 400 or 800 MHz.
     - clk_mem comes from its own PLL on the TCXO.
     - Clock plan with each PLL's settings. Not run yet.
   * - R18
     - minor
     - Marks began at detection, after samples that could already sit in a
       closed frame.
     - The event record carries the tag range from the last sample known
       good.
     - Part of the R4 cases. Not run yet.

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
     - Flash model test with a corrupted confirmed update. Not run yet.
   * - S2
     - serious
     - On the external reference the search was centred at -δ × carrier, so
       with δ = +2.5 ppm satellites above +1.6 kHz at L1 were never searched,
       and after fail-over the sign was wrong as well.
     - Centre at zero Doppler on PLL_R and at +δ × carrier on PLL_T.
     - Model searches with a TCXO offset of each sign on each clock. Not run
       yet.
   * - S3
     - serious
     - A doubled reference drives clk_core to about 88.9 MHz for several
       hundred cycles before the switch, above the 80 MHz sign-off.
     - clk_core is constrained at 90 MHz on both grades.
     - Routed timing of clk_core at 90 MHz. Not run yet.
   * - S4
     - serious
     - A clk_core reset that ends on the other cycle parity inverts the
       sample enable against the encode clock.
     - The sample enable comes from the power-on-only phase register of the
       encode toggles.
     - clk_core resets ending on both parities. Not run yet.
   * - S5
     - serious
     - A switch just before an epoch leaves that epoch without δ under the
       k+2 rule, and it was neither corrected nor excluded.
     - The epoch holding the stamp and the next one are excluded, and δ takes
       effect two epochs after the stamp through the ordinary commit.
     - Model and RTL run with a stamp just before an epoch. Not run yet.
   * - S6
     - serious
     - A dump is collected about 40,000 samples after its first sample, so
       the ±32,768 rule extends its tag 65,536 samples into the future.
     - Dump and snapshot tags use past-only extension, and dumps are
       collected within 24,000 samples of their end.
     - Tag extension unit tests and the top-level dump match. Not run yet.
