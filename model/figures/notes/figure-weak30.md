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
