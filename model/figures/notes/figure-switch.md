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
to 134 ms but two still took about 250 ms, so the coefficient sets need a design
change by their owner, which has the numbers. The search-centre half of the
figure is met.
