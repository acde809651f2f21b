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
the histogram, reach track once but are lost again near 38.8 s. The fix belongs
to the loop engine section (a pull-in set whose FLL suits 30 dB-Hz).
