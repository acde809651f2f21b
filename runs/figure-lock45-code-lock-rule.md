# Figure: lock and C/N0 at 45 dB-Hz, run under the code-lock track rule

This record is kept from the run of the figure program in which a channel entered track on bit synchronization and code lock alone. The loop engine section now asks for carrier lock as well, and the current record of the figure is runs/figure-lock45.md.

Model sources of commit 6e56f8f.

The requirement is that at 45 dB-Hz every satellite in all four bands is locked within 10 s and its C/N0 is reported within 1 dB, under vehicle acceleration, also from a cold start on the TCXO at its tolerance limit. Written by `make figures` (`build/model/figures/fig_lock45`) from the closed-loop model: capture loop, lanes, searchers, loop engine, sequencer and quality monitor, with the default registers and one channel per signal of the scenario. Locked means a status in track with carrier and code lock, and the C/N0 is the mean of the channel records in track over the last 2 s.

## scen_four_band_45.txt

Four bands, 14 satellites and 25 signals with line-of-sight accelerations of up to 4 m/s^2 and jerk, clock on the external reference with a valid delta. Run time 130 s for 10 s of signal.

| Channel | Band | Signal | Locked at (s) | Held at the end | C/N0 reported (dB-Hz) | True C/N0 | Error (dB) | Met |
|---|---|---|---|---|---|---|---|---|
| 0 | GPS L1 | PRN 1 | 1.33 | yes | 44.40 | 45.0 | -0.60 | yes |
| 1 | GPS L2 | PRN 1 | 1.35 | yes | 44.50 | 45.0 | -0.50 | yes |
| 2 | GPS L1 | PRN 3 | 1.47 | yes | 44.30 | 45.0 | -0.70 | yes |
| 3 | GPS L2 | PRN 3 | 1.39 | yes | 44.47 | 45.0 | -0.53 | yes |
| 4 | GPS L1 | PRN 8 | 2.06 | yes | 44.44 | 45.0 | -0.56 | yes |
| 5 | GPS L2 | PRN 8 | 1.92 | yes | 44.50 | 45.0 | -0.50 | yes |
| 6 | GPS L1 | PRN 11 | 1.74 | yes | 44.21 | 45.0 | -0.79 | yes |
| 7 | GPS L2 | PRN 11 | 1.52 | yes | 44.45 | 45.0 | -0.55 | yes |
| 8 | GPS L1 | PRN 14 | 2.14 | yes | 44.28 | 45.0 | -0.72 | yes |
| 9 | GPS L2 | PRN 14 | 1.38 | yes | 44.41 | 45.0 | -0.59 | yes |
| 10 | GPS L1 | PRN 17 | 1.29 | yes | 44.25 | 45.0 | -0.75 | yes |
| 11 | GPS L1 | PRN 22 | 2.23 | yes | 44.25 | 45.0 | -0.75 | yes |
| 12 | GPS L1 | PRN 28 | 1.79 | yes | 44.19 | 45.0 | -0.81 | yes |
| 13 | GLONASS L1 | slot 1, k = 1 | 2.08 | yes | 44.58 | 45.0 | -0.42 | yes |
| 14 | GLONASS L2 | slot 1, k = 1 | 1.88 | yes | 44.64 | 45.0 | -0.36 | yes |
| 15 | GLONASS L1 | slot 4, k = 6 | 1.54 | yes | 44.67 | 45.0 | -0.33 | yes |
| 16 | GLONASS L2 | slot 4, k = 6 | 2.06 | yes | 44.64 | 45.0 | -0.36 | yes |
| 17 | GLONASS L1 | slot 9, k = -7 | never | no | 44.71 | 45.0 | -0.29 | **no** |
| 18 | GLONASS L2 | slot 9, k = -7 | 1.26 | yes | 44.71 | 45.0 | -0.29 | yes |
| 19 | GLONASS L1 | slot 12, k = -1 | 1.65 | yes | 44.64 | 45.0 | -0.36 | yes |
| 20 | GLONASS L2 | slot 12, k = -1 | 1.01 | yes | 44.57 | 45.0 | -0.43 | yes |
| 21 | GLONASS L1 | slot 17, k = 4 | 2.20 | yes | 44.81 | 45.0 | -0.19 | yes |
| 22 | GLONASS L2 | slot 17, k = 4 | 9.16 | yes | 44.69 | 45.0 | -0.31 | yes |
| 23 | GLONASS L1 | slot 21, k = -4 | 1.54 | yes | 44.84 | 45.0 | -0.16 | yes |
| 24 | GLONASS L2 | slot 21, k = -4 | 1.68 | yes | 44.67 | 45.0 | -0.33 | yes |

1 of 25 signals miss the target.

## scen_tcxo_cold.txt

Cold start on a TCXO 2.5 ppm fast with no valid delta, so every search spans the further bin pairs of the TCXO tolerance. Run time 90 s for 10 s of signal.

| Channel | Band | Signal | Locked at (s) | Held at the end | C/N0 reported (dB-Hz) | True C/N0 | Error (dB) | Met |
|---|---|---|---|---|---|---|---|---|
| 0 | GPS L1 | PRN 6 | 1.87 | yes | 44.55 | 45.0 | -0.45 | yes |
| 1 | GPS L1 | PRN 10 | 1.21 | yes | 44.70 | 45.0 | -0.30 | yes |
| 2 | GPS L1 | PRN 24 | 1.76 | yes | 44.73 | 45.0 | -0.27 | yes |
| 3 | GLONASS L1 | slot 10, k = 6 | 0.71 | yes | 44.65 | 45.0 | -0.35 | yes |
| 4 | GLONASS L1 | slot 14, k = -7 | 1.38 | yes | 44.74 | 45.0 | -0.26 | yes |

Every signal meets the target.

Result: missed.

## Cause of the miss

GLONASS L1 k = -7 (channel 17) reaches track at about 1.3 s on code lock, while
its carrier NCO is still 20 to 60 Hz away from the signal. Under the current rule
of the loop engine section a decision with bit synchronization and code lock
moves pull-in to track, and code lock does not need the carrier. The track set
(10 Hz PLL without FLL) cannot pull that offset in, so the channel keeps code
lock and C/N0 but never gets carrier lock (DF near -1e5 against PF 1.8e6). Its
pull-in had swung from +280 Hz through -66 Hz because the four-quadrant FLL
discriminator takes a 0.5-cycle error from every meander or data transition
before bit synchronization, which for GLONASS is about one dump pair in 10 to 13.
The search and the start were right: the channel started 280 Hz off, inside its
500 Hz bin, as the other GLONASS channels did, so neither the frequency-channel
arithmetic at k = -7 nor the search window is at fault.
An earlier run of this figure with carrier lock also required for track
(runs/figure-lock45-carrier-rule.md) had every signal locked within 1.73 s. The fix belongs to the loop engine section:
require carrier lock for track again, or use a two-quadrant FLL discriminator.
