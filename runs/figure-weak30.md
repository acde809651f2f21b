# Figure: acquisition and hold at 30 dB-Hz

Model sources of commit 6e56f8f.

The requirement is that satellites at 30 dB-Hz are acquired and held, and the figure gives the acquisition time. Written by `make figures` (`build/model/figures/fig_weak30`). The closed-loop model runs `tests/cases/scen_weak_30.txt`, four GPS L1 and two GLONASS L1 satellites at 30 dB-Hz for 40 s, on the external reference with a valid delta. Each has one channel with weak-signal searches of 200 dwells and the threshold of the searcher section (94,700), and the default loop registers. Acquired means the first dump after a start from a detection, and held means in track from its first track status to the end without a loss. Run time 314 s.

| Channel | Band | Signal | Starts | Acquired at (s) | In track from (s) | Last lost at (s) | C/N0 over the last 5 s (dB-Hz) | Met |
|---|---|---|---|---|---|---|---|---|
| 0 | GPS L1 | PRN 2 | 5 | 3.52 | never | 34.08 | none | **no** |
| 1 | GPS L1 | PRN 7 | 4 | 4.69 | never | 31.42 | none | **no** |
| 2 | GPS L1 | PRN 19 | 3 | 8.21 | never | 39.63 | none | **no** |
| 3 | GPS L1 | PRN 30 | 6 | 2.68 | never | 34.72 | none | **no** |
| 4 | GLONASS L1 | slot 5, k = 2 | 6 | 2.68 | 5.61 | 38.73 | 29.67 | **no** |
| 5 | GLONASS L1 | slot 8, k = -5 | 5 | 4.94 | 15.33 | 38.84 | 29.49 | **no** |

Acquisition time over the acquired satellites: mean 4.45 s, longest 8.21 s. The searcher section gives 12.9 s (GPS L1) and 4.5 s (GLONASS L1) as the worst case with delta, and about half on average.

Result: missed (6 of 6 satellites).

## Cause of the misses

Acquisition works: every satellite is detected by the weak-signal search and
started within 8.2 s, inside the searcher section's worst case. Holding fails in
the pull-in loop. The pull-in set 0 has the 10 Hz FLL on the 1 ms four-quadrant
cross product, which the loop engine section itself calls too noisy at 30 dB-Hz
for the track set. In pull-in it keeps the NCO of a GPS L1 channel wandering by
50 to 90 Hz (PRN 30: -29.8 Hz at 3.04 s, -90.5 Hz at 4.06 s, +46.1 Hz at 7.13 s),
so the PLL never holds, the bit-synchronization histogram never wins, and no lock
decision is made. Each GPS L1 channel runs into the pull-in limit of 5,000 dumps,
is lost and searched again. The GLONASS channels, with a wider meander window in
the histogram, reach track once but are lost again near 38.8 s.

Two changes of the pull-in loop were tried in the model. A pull-in FLL of 2 Hz
(F1 146,670, F2 391) pulls a GPS L1 channel from 232 Hz to within about 10 Hz in
0.9 s, but its 20 Hz of rms frequency noise (159 x sqrt(8 Bf / 1000) Hz at 1 ms
and 30 dB-Hz) still keeps the 18 Hz PLL from holding. A second stage after 1,500
pull-in dumps with a 15 Hz third-order PLL alone and a pull-in limit of 15,000
dumps did not reach track in 30 s either. No coefficient set was found that
both pulls in the 250 Hz left by a search bin and holds at 30 dB-Hz with the
1 ms discriminators, so the fix needs longer coherent sums for the frequency
discriminator in the loop engine section.
