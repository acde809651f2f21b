## Cause and fix

Under the earlier track rule (runs/figure-lock45-code-lock-rule.md) GLONASS L1
k = -7 (channel 17) entered track at about 1.3 s on code lock while its carrier
NCO was still 20 to 60 Hz away from the signal, and never gained carrier lock.
Before bit synchronization the four-quadrant FLL of the pull-in set takes a
half-cycle error from every meander or data transition, about one dump pair in
10 to 13 for GLONASS, and the track set (10 Hz PLL without FLL) cannot pull
that offset in. The search and the start were right, since the channel started
280 Hz off, inside its 500 Hz bin.

The loop engine section now moves a channel from pull-in to track only on a
decision with bit synchronization, carrier lock and code lock. The program of
the loop engine and the model were changed in the same way. The run also has
the new default of set 2, which no channel uses here because the figure has no
reference switch.

| Case | Code lock only | Carrier and code lock |
|---|---|---|
| scen_four_band_45, channel 17 (GLONASS L1 k = -7) | never | 1.51 s |
| scen_four_band_45, latest lock | 9.16 s (channel 22), one signal never | 2.04 s (channel 4) |
| scen_tcxo_cold, latest lock | 1.87 s | 1.62 s |
| Signals within 10 s | 29 of 30 | 30 of 30 |

A two-quadrant FLL discriminator was not tried.

## Start alignment

A start from a detection used to put chip 0 into the newest history entry at
the start of a code period, so the prompt, which lags that entry by its tap
(2 half-chips), began one chip behind the signal, near the edge of its
correlation peak. The sequencer now starts the channel ``t`` half-chips
earlier (sequencer section, "Start from a detection", step 4), in the model's
``compute_start`` and in the loop engine program alike. A probe over the first
2.5 s of ``scen_four_band_45`` compared the prompt with the synthesizer's code
phase at the first sample of every start. The lock times come from this
figure, once with the old start rule linked into the same model sources.

| Case | Old start | New start |
|---|---|---|
| prompt against the signal, 20 starts from detections (chips) | +0.75 to +1.26 | -0.25 to +0.26, mean 0.00 |
| prompt against the signal, 5 GPS L2 hand-overs (chips) | -0.03 to 0.00 | -0.01 to +0.04 |
| scen_four_band_45, latest lock (mean) | 2.04 s (1.48 s) | 2.06 s (1.47 s) |
| scen_tcxo_cold, latest lock (mean) | 1.62 s (1.15 s) | 1.76 s (1.34 s) |

The remaining quarter chip is the half-chip grid of the search, plus the one
sample by which the presum can place a bin edge (0.013 chip at GLONASS L1).
At 45 dB-Hz the lock time is set by bit synchronization and the 16 decisions
of the lock detectors, so the earlier prompt does not shorten it. The
hand-over starts were already aligned, because they take the code phase of
an L1 channel that has pulled its prompt in.

## Pull-in for 30 dB-Hz

The pull-in was rebuilt for weak signals (runs/figure-weak30.md). Before bit
synchronization a channel now runs a first-order FLL alone, its histogram
counts only from the 1,000th pull-in dump, and the PLL starts after bit
synchronization. That moves every lock at 45 dB-Hz later by about a second,
still well inside the 10 s.

| Case | Before | After |
|---|---|---|
| scen_four_band_45, latest lock (mean) | 2.06 s (1.47 s) | 3.29 s (2.82 s) |
| scen_tcxo_cold, latest lock (mean) | 1.76 s (1.34 s) | 2.96 s (2.66 s) |
| C/N0 error, worst | -0.81 dB | -0.81 dB |
