# Figure: re-lock after a reference switch, first run with the section's settling set

Model sources of commit 6e56f8f. This record is kept from the first run, with the default settling set of the loop engine section (set 2: K1 2,522,780, K2 44,217, K3 0, F1 1,466,707, F2 0). The current record of the figure is runs/figure-switch.md.

The requirement is re-lock within 100 ms after a reference switch with a 90 degree carrier step and the residual of delta. Written by `make figures` (`build/model/figures/fig_switch`). The closed-loop model runs `tests/cases/scen_switch.txt`: the channels lock on the external reference, and at 4 s clk_core moves to a TCXO 2.5 ppm low with a time step of 7.5 ns and a 90 degree carrier step, while the reference monitor reports delta as 2.45 ppm, so 0.05 ppm (79 Hz at GPS L1) is left for the loops. Re-lock is taken as the start of the first run of 20 dumps, not excluded, whose Costas phase error stays within 15 degrees, counted from the stamp. Run time 67 s.

| Channel | Band | Signal | Re-lock (ms) | Largest error after it (deg) | Excluded dumps | Track throughout | Locked at the end | Met |
|---|---|---|---|---|---|---|---|---|
| 0 | GPS L1 | PRN 5 | 268 | 69.6 | 2 | yes | yes | **no** |
| 1 | GPS L2 | PRN 5 | 1495 | 34.7 | 2 | yes | yes | **no** |
| 2 | GPS L1 | PRN 13 | 239 | 25.2 | 2 | yes | yes | **no** |
| 3 | GLONASS L1 | slot 2, k = 0 | 628 | 35.1 | 2 | yes | yes | **no** |
| 4 | GLONASS L2 | slot 2, k = 0 | 261 | 43.0 | 2 | yes | yes | **no** |
| 5 | GLONASS L1 | slot 6, k = -2 | 638 | 39.1 | 2 | yes | yes | **no** |
| 6 | GLONASS L2 | slot 6, k = -2 | 264 | 33.9 | 2 | yes | yes | **no** |

## Search centre

One GPS L1 satellite at 50 dB-Hz sits at +5 kHz or -5 kHz of Doppler, and the TCXO is 2.5 ppm fast or slow. On PLL_R the clock is exact, and on PLL_T it runs at the TCXO with a valid delta from the start. The first strong search (11 bin pairs) must find the satellite and start it, which needs the centre of the search section: zero on PLL_R and +delta times the carrier on PLL_T. Each case runs 0.3 s.

| Clock | TCXO (ppm) | Doppler (Hz) | Seen at (Hz) | Job centre (Hz) | Found by (s) | Met |
|---|---|---|---|---|---|---|
| PLL_R | +2.5 | +5000 | +5000 | +0 | 0.066 | yes |
| PLL_R | +2.5 | -5000 | -5000 | +0 | 0.066 | yes |
| PLL_R | -2.5 | +5000 | +5000 | +0 | 0.066 | yes |
| PLL_R | -2.5 | -5000 | -5000 | +0 | 0.066 | yes |
| PLL_T | +2.5 | +5000 | +1061 | -3939 | 0.066 | yes |
| PLL_T | +2.5 | -5000 | -8939 | -3939 | 0.066 | yes |
| PLL_T | -2.5 | +5000 | +8939 | +3939 | 0.066 | yes |
| PLL_T | -2.5 | -5000 | -1061 | +3939 | 0.066 | yes |

Result: missed (7 rows).

## Cause of the misses

The correction by delta works as the loop engine section intends. On GPS L1 PRN 5
the carrier word moves from 1,534 Hz to 5,394 Hz of Doppler at epoch e_s + 2
against 5,472 Hz in the signal, two dumps are excluded, and the FLL of the
settling set closes most of the remaining 78 Hz within about 50 ms. The loop
then holds a static Costas error of 30 to 50 degrees for the rest of the 100
settling dumps. Once the phase is held, f_out = F + K1 e_p equals the signal, so
the FLL sees no error while F is still about 8 Hz low, and only K2 removes it.
Set 2 has K3 = 0 with the K1 and K2 of a third-order design, which makes an
overdamped second-order loop with a slow pole near 24 rad/s (about 42 ms). When
settling ends, the track set has a third of K1, needs 70 to 80 degrees to hold
the same offset, and the carrier lock flag drops at its first decision while R
winds up over the next 0.3 to 0.5 s. No channel left track.

A single trial with K2 of set 2 raised to 115,000 re-locked five channels in 75
to 134 ms but two still took about 250 ms, so the coefficient sets needed a design
change in the loop engine section (made later, see the current switch record). The search-centre half of the
figure is met.
