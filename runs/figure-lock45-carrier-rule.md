# Figure: lock and C/N0 at 45 dB-Hz, run under the earlier track rule

This record is kept from a run of the same figure program before the loop engine section moved pull-in to track on code lock alone. In that run a channel also needed carrier lock to enter track. The model sources were those of before commit 6e56f8f, and search results were then offered as soon as the model had them instead of at the searcher section's bound. The current record of the figure is runs/figure-lock45.md.

The requirement is that at 45 dB-Hz every satellite in all four bands is locked within 10 s and its C/N0 is reported within 1 dB, under vehicle acceleration, also from a cold start on the TCXO at its tolerance limit. Written by `make figures` (`build/model/figures/fig_lock45`) from the closed-loop model: capture loop, lanes, searchers, loop engine, sequencer and quality monitor, with the default registers and one channel per signal of the scenario. Locked means a status in track with carrier and code lock, and the C/N0 is the mean of the channel records in track over the last 2 s.

## scen_four_band_45.txt

Four bands, 14 satellites and 25 signals with line-of-sight accelerations of up to 4 m/s^2 and jerk, clock on the external reference with a valid delta. Run time 120 s for 10 s of signal.

| Channel | Band | Signal | Locked at (s) | Held at the end | C/N0 reported (dB-Hz) | True C/N0 | Error (dB) | Met |
|---|---|---|---|---|---|---|---|---|
| 0 | GPS L1 | PRN 1 | 1.33 | yes | 44.40 | 45.0 | -0.60 | yes |
| 1 | GPS L2 | PRN 1 | 1.35 | yes | 44.50 | 45.0 | -0.50 | yes |
| 2 | GPS L1 | PRN 3 | 1.31 | yes | 44.30 | 45.0 | -0.70 | yes |
| 3 | GPS L2 | PRN 3 | 1.35 | yes | 44.47 | 45.0 | -0.53 | yes |
| 4 | GPS L1 | PRN 8 | 1.64 | yes | 44.44 | 45.0 | -0.56 | yes |
| 5 | GPS L2 | PRN 8 | 1.58 | yes | 44.50 | 45.0 | -0.50 | yes |
| 6 | GPS L1 | PRN 11 | 1.42 | yes | 44.21 | 45.0 | -0.79 | yes |
| 7 | GPS L2 | PRN 11 | 1.36 | yes | 44.45 | 45.0 | -0.55 | yes |
| 8 | GPS L1 | PRN 14 | 1.32 | yes | 44.27 | 45.0 | -0.73 | yes |
| 9 | GPS L2 | PRN 14 | 1.34 | yes | 44.41 | 45.0 | -0.59 | yes |
| 10 | GPS L1 | PRN 17 | 1.23 | yes | 44.25 | 45.0 | -0.75 | yes |
| 11 | GPS L1 | PRN 22 | 1.51 | yes | 44.25 | 45.0 | -0.75 | yes |
| 12 | GPS L1 | PRN 28 | 1.73 | yes | 44.19 | 45.0 | -0.81 | yes |
| 13 | GLONASS L1 | slot 1, k = 1 | 0.96 | yes | 44.57 | 45.0 | -0.43 | yes |
| 14 | GLONASS L2 | slot 1, k = 1 | 0.92 | yes | 44.64 | 45.0 | -0.36 | yes |
| 15 | GLONASS L1 | slot 4, k = 6 | 0.79 | yes | 44.67 | 45.0 | -0.33 | yes |
| 16 | GLONASS L2 | slot 4, k = 6 | 0.70 | yes | 44.64 | 45.0 | -0.36 | yes |
| 17 | GLONASS L1 | slot 9, k = -7 | 0.94 | yes | 44.65 | 45.0 | -0.35 | yes |
| 18 | GLONASS L2 | slot 9, k = -7 | 0.67 | yes | 44.71 | 45.0 | -0.29 | yes |
| 19 | GLONASS L1 | slot 12, k = -1 | 1.30 | yes | 44.64 | 45.0 | -0.36 | yes |
| 20 | GLONASS L2 | slot 12, k = -1 | 0.98 | yes | 44.56 | 45.0 | -0.44 | yes |
| 21 | GLONASS L1 | slot 17, k = 4 | 1.30 | yes | 44.81 | 45.0 | -0.19 | yes |
| 22 | GLONASS L2 | slot 17, k = 4 | 1.60 | yes | 44.64 | 45.0 | -0.36 | yes |
| 23 | GLONASS L1 | slot 21, k = -4 | 1.09 | yes | 44.84 | 45.0 | -0.16 | yes |
| 24 | GLONASS L2 | slot 21, k = -4 | 0.84 | yes | 44.67 | 45.0 | -0.33 | yes |

Every signal meets the target.

## scen_tcxo_cold.txt

Cold start on a TCXO 2.5 ppm fast with no valid delta, so every search spans the further bin pairs of the TCXO tolerance. Run time 75 s for 10 s of signal.

| Channel | Band | Signal | Locked at (s) | Held at the end | C/N0 reported (dB-Hz) | True C/N0 | Error (dB) | Met |
|---|---|---|---|---|---|---|---|---|
| 0 | GPS L1 | PRN 6 | 1.19 | yes | 44.55 | 45.0 | -0.45 | yes |
| 1 | GPS L1 | PRN 10 | 1.21 | yes | 44.70 | 45.0 | -0.30 | yes |
| 2 | GPS L1 | PRN 24 | 1.46 | yes | 44.73 | 45.0 | -0.27 | yes |
| 3 | GLONASS L1 | slot 10, k = 6 | 1.04 | yes | 44.64 | 45.0 | -0.36 | yes |
| 4 | GLONASS L1 | slot 14, k = -7 | 1.44 | yes | 44.74 | 45.0 | -0.26 | yes |

Every signal meets the target.

Result: met.

