## Cause and fix

The first default settling set (runs/figure-switch-first-sets.md) took 239
to 1,495 ms to re-lock. The delta correction worked, but the loop then held a
static Costas error of 30 to 50 degrees for the rest of the settling dumps. Set
2 had K3 = 0 with the K1 and K2 of a third-order design, which makes an
overdamped second-order loop (natural frequency sqrt(1.1) w0 = 40 rad/s, damping
1.14, slow pole near 24 rad/s, about 42 ms). Once the phase is held, the FLL sees
no frequency error while F is still some hertz off, so only that slow pole
removes the rest, and the track set with a third of K1 then needs 70 to 80
degrees to carry the same offset.

Set 2 is now a second-order PLL designed as one: w0 = Bn / 0.53 with Bn = 50 Hz
(94.3 rad/s, damping 0.707), K1 = 1.414 w0 G = 3,666,761 and K2 = w0^2 T G =
244,640, K3 = 0 so that R keeps the dynamics of before the switch, with the
20 Hz first-order FLL and the DLL unchanged. It settles in about 4 / (0.707 w0)
= 60 ms after the FLL has pulled the residual of delta (79 Hz at GPS L1, about
20 ms at F1 = 1,466,707). These words are the reset default of the RTL and the
model, and the figure program no longer writes them. Bandwidths of 40 and 60 Hz
were tried as well: 40 Hz left four channels above 100 ms, and 60 Hz lost the
GPS L2 channel, whose loop has the two-epoch delay of the commit as well.

| Channel | First default set (ms) | Set written by the host (ms) | New default set (ms) |
|---|---|---|---|
| 0, GPS L1 PRN 5 | 268 | 84 | 84 |
| 1, GPS L2 PRN 5 | 1,495 | 47 | 47 |
| 2, GPS L1 PRN 13 | 239 | 70 | 70 |
| 3, GLONASS L1 k = 0 | 628 | 98 | 98 |
| 4, GLONASS L2 k = 0 | 261 | 46 | 46 |
| 5, GLONASS L1 k = -2 | 638 | 97 | 97 |
| 6, GLONASS L2 k = -2 | 264 | 267 | 267 |

The run with the new default gives the same re-lock times as the run in which
the host wrote the set, so the reset default carries it. The largest errors
after re-lock differ by up to 0.6 degrees, because pull-in before the switch
now also waits for carrier lock.

GLONASS L2 k = -2 still misses. Its phase error comes within 15 degrees before
the end of settling and grows again when the set falls back to the track set,
because K1 drops from 3,666,761 to 840,927 in one dump while F still lacks the
part of the frequency that K1 times the residual error carried. Two trials in a
copy of the model did not remove it: moving that part into F on the last
settling dump with one dump's error made three channels worse, because that
error is mostly noise, and a settling count of 200 dumps gave 46 to 141 ms with
five of seven channels within 100 ms. A hand-back with the mean error of the
last dumps has not been tried, and it would be a change to the loop engine
section rather than a coefficient.

After the pull-in change for 30 dB-Hz (runs/figure-weak30.md) every channel
still reaches track before the switch at 4 s. The re-lock times are those of
the table above except GLONASS L2 k = -2, now 273 ms, and the largest errors
after re-lock move by at most 0.4 degrees.
