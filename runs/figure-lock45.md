# Figure: lock and C/N0 at 45 dB-Hz

Model sources of commit 117b796 with uncommitted changes to the model.

The requirement is that at 45 dB-Hz every satellite in all four bands is locked within 10 s and its C/N0 is reported within 1 dB, under vehicle acceleration, also from a cold start on the TCXO at its tolerance limit. Written by `make figures` (`build/model/figures/fig_lock45`) from the closed-loop model: capture loop, lanes, searchers, loop engine, sequencer and quality monitor, with the default registers and one channel per signal of the scenario. Locked means a status in track with carrier and code lock, and the C/N0 is the mean of the channel records in track over the last 2 s.

## scen_four_band_45.txt

Four bands, 14 satellites and 25 signals with line-of-sight accelerations of up to 4 m/s^2 and jerk, clock on the external reference with a valid delta. Run time 80 s for 10 s of signal.

| Channel | Band | Signal | Locked at (s) | Held at the end | C/N0 reported (dB-Hz) | True C/N0 | Error (dB) | Met |
|---|---|---|---|---|---|---|---|---|
| 0 | GPS L1 | PRN 1 | 1.33 | yes | 44.40 | 45.0 | -0.60 | yes |
| 1 | GPS L2 | PRN 1 | 1.35 | yes | 44.50 | 45.0 | -0.50 | yes |
| 2 | GPS L1 | PRN 3 | 1.45 | yes | 44.30 | 45.0 | -0.70 | yes |
| 3 | GPS L2 | PRN 3 | 1.39 | yes | 44.47 | 45.0 | -0.53 | yes |
| 4 | GPS L1 | PRN 8 | 2.04 | yes | 44.44 | 45.0 | -0.56 | yes |
| 5 | GPS L2 | PRN 8 | 1.92 | yes | 44.50 | 45.0 | -0.50 | yes |
| 6 | GPS L1 | PRN 11 | 1.68 | yes | 44.21 | 45.0 | -0.79 | yes |
| 7 | GPS L2 | PRN 11 | 1.52 | yes | 44.45 | 45.0 | -0.55 | yes |
| 8 | GPS L1 | PRN 14 | 1.46 | yes | 44.27 | 45.0 | -0.73 | yes |
| 9 | GPS L2 | PRN 14 | 1.38 | yes | 44.41 | 45.0 | -0.59 | yes |
| 10 | GPS L1 | PRN 17 | 1.29 | yes | 44.25 | 45.0 | -0.75 | yes |
| 11 | GPS L1 | PRN 22 | 1.89 | yes | 44.25 | 45.0 | -0.75 | yes |
| 12 | GPS L1 | PRN 28 | 1.79 | yes | 44.19 | 45.0 | -0.81 | yes |
| 13 | GLONASS L1 | slot 1, k = 1 | 1.50 | yes | 44.58 | 45.0 | -0.42 | yes |
| 14 | GLONASS L2 | slot 1, k = 1 | 1.64 | yes | 44.64 | 45.0 | -0.36 | yes |
| 15 | GLONASS L1 | slot 4, k = 6 | 1.28 | yes | 44.67 | 45.0 | -0.33 | yes |
| 16 | GLONASS L2 | slot 4, k = 6 | 1.54 | yes | 44.64 | 45.0 | -0.36 | yes |
| 17 | GLONASS L1 | slot 9, k = -7 | 1.51 | yes | 44.65 | 45.0 | -0.35 | yes |
| 18 | GLONASS L2 | slot 9, k = -7 | 1.26 | yes | 44.71 | 45.0 | -0.29 | yes |
| 19 | GLONASS L1 | slot 12, k = -1 | 0.99 | yes | 44.64 | 45.0 | -0.36 | yes |
| 20 | GLONASS L2 | slot 12, k = -1 | 1.07 | yes | 44.57 | 45.0 | -0.43 | yes |
| 21 | GLONASS L1 | slot 17, k = 4 | 1.64 | yes | 44.81 | 45.0 | -0.19 | yes |
| 22 | GLONASS L2 | slot 17, k = 4 | 1.78 | yes | 44.64 | 45.0 | -0.36 | yes |
| 23 | GLONASS L1 | slot 21, k = -4 | 1.28 | yes | 44.84 | 45.0 | -0.16 | yes |
| 24 | GLONASS L2 | slot 21, k = -4 | 1.06 | yes | 44.67 | 45.0 | -0.33 | yes |

Every signal meets the target.

## scen_tcxo_cold.txt

Cold start on a TCXO 2.5 ppm fast with no valid delta, so every search spans the further bin pairs of the TCXO tolerance. Run time 79 s for 10 s of signal.

| Channel | Band | Signal | Locked at (s) | Held at the end | C/N0 reported (dB-Hz) | True C/N0 | Error (dB) | Met |
|---|---|---|---|---|---|---|---|---|
| 0 | GPS L1 | PRN 6 | 1.19 | yes | 44.55 | 45.0 | -0.45 | yes |
| 1 | GPS L1 | PRN 10 | 1.21 | yes | 44.70 | 45.0 | -0.30 | yes |
| 2 | GPS L1 | PRN 24 | 1.62 | yes | 44.73 | 45.0 | -0.27 | yes |
| 3 | GLONASS L1 | slot 10, k = 6 | 0.71 | yes | 44.65 | 45.0 | -0.35 | yes |
| 4 | GLONASS L1 | slot 14, k = -7 | 1.02 | yes | 44.74 | 45.0 | -0.26 | yes |

Every signal meets the target.

Result: met.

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
