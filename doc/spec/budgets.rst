Budgets
=======

Recording rate
--------------

The sample stream is 4 bands × 40 Msps × 4 bits, 80.000 MB/s (MB = 10^6 bytes).
The records and headers add to it:

=============================  ===================================  ==========
Part                           Arithmetic                           MB/s
=============================  ===================================  ==========
samples                        4 × 40 × 10^6 × 0.5 B                80.000
channel records                48 × 1,000 /s × 16 B                 0.768
band records                   4 × 1,000 /s × 16 B                  0.064
frame headers                  64 B per 65,472 B of payload         0.079
total                                                               80.911
=============================  ===================================  ==========

Storage
-------

The two eMMC devices are assumed to sustain 40 MB/s of writes each. This is an
external figure, so it is kept even though it contradicts the recording rate:
2 × 40 = 80 MB/s is 0.911 MB/s short of 80.911 MB/s. At exactly the assumed rate
the ring of 64 MiB (67.1 MB) would fill at 0.911 MB/s even without overhead,
after which whole sample frames are dropped and marked.

A device that the ring keeps busy receives one long open-ended multi-block
write, because each frame on a device follows the last one and the controller
carries on the write with no command in front of the next frame (eMMC
section). The CMD13 that confirms a frame, the ring's dispatch and the fetch of
the next frame's first block fall in the time the device spends on the first
block of the next frame, so a device that sustains a data rate ``R`` writes
frames at ``R`` while frames are queued for it. The pair must carry 80.911 MB/s,
40.456 MB/s each, so the design holds indefinitely when each device sustains
40.46 MB/s or more.

Each device's rate ``R`` must be reached on a long multi-block write. When the
ring runs empty, a device closes its write (CMD12 and CMD13, about 4.5 µs) and
opens the next one with CMD25 (about 2.1 µs), and that time is spent only while
no frame was waiting for it.

A storage stall of 0.8 s, with both devices stalled, puts 0.8 × 80.911 = 64.7 MB
into the ring, which fits in the 66.8 MB of free slots (recording section) only
when the ring was nearly empty before it. The ring then drains at ``2R`` minus
80.911 MB/s.

==========================  ===========  ===============================================
Device rate, each           Pair         Ring
==========================  ===========  ===============================================
40 MB/s (assumed)           80.0 MB/s    fills at 0.911 MB/s, full 73 s after starting
                                         empty
40.46 MB/s                  80.92 MB/s   steady, the least rate that holds
40.5 MB/s                   81.0 MB/s    drains at 0.089 MB/s, back to empty about
                                         12 minutes after a 0.8 s stall
41 MB/s                     82.0 MB/s    drains at 1.089 MB/s, back to empty 59 s after
                                         a 0.8 s stall
==========================  ===========  ===============================================

The 40 MB/s figure is external, so it is kept even though it cannot carry the
recording, and at exactly that rate whole sample frames are dropped and marked
once the ring is full. The eMMC bus is not the limit, because HS DDR52 with 8
data bits carries up to 100 MB/s per device.

The memory-side testbench measures the pair with frames queued on both devices
at 79.987, 80.987 and 81.387 MB/s for device rates of 40, 40.5 and 40.7 MB/s
(``make tb-mem-full``, run recorded in ``runs/storage_40_5.md``), so the
storage holds at 40.5 MB/s by 0.076 MB/s. The
device model ends every busy period 2 ns late, which is 0.016% below the rate
it is set to and is the whole difference from ``2R``.

SDRAM
-----

The SDRAM carries the recording in and out, 161.8 MB/s, against a peak of
400 MB/s (32 bits at 100 MHz). The efficiency needed is therefore 40.5%, and the
plan's 70% leaves 231 MB/s of demand against 400. The recording section derives
the efficiency of the controller with its burst lengths, bank interleaving and
refresh.

Correlator domain
-----------------

=================================  ============================================
Item                               Figure
=================================  ============================================
dumps per millisecond, worst case  48, all on one sample
dump collection                    48 × 21 words at one word per cycle, about
                                   1,100 cycles (14 µs, 550 samples)
past-only extension limit          24,000 samples after a dump's last sample
loop engine, per channel           at most 1,400 cycles, δ correction included
loop engine, all 48 channels       at most 67,200 of 80,000 cycles (84%)
quality monitor, per dump          under 40 cycles
=================================  ============================================

At 90 MHz, the constraint that covers a runaway PLL_R, the same cycle counts take
less time, so every figure above holds there as well.

Resources
---------

The table sets the plan's estimates beside the figures of synthesis, each unit
synthesized alone, from ``make synth`` in the CI run of a clean clone of commit
328ae56. LUTs count every LUT4 and two for each CCU2C carry cell. The counts
are as measured, neither padded nor cut to match.

====================================  =====  =======  =======  =======  =====  =====  =====  =====
Unit                                  Count  LUTs     LUTs     FFs      BRAMs  BRAMs  MULTs  MULTs
                                             plan     built    built    plan   built  plan   built
====================================  =====  =======  =======  =======  =====  =====  =====  =====
ADC capture, AGC and requantizer      4      1,600    1,710    2,028    0      0      4      4
Tracking lanes, tree and collector    24     20,400   32,384   36,670   24     48     48     48
Acquisition searchers                 4      8,000    12,228   12,079   72     76     16     16
Loop engine and sequencer             1      3,000    3,077    2,027    4      10     8      4
Quality monitor and tagger            1      2,500    2,489    2,127    4      15     8      4
Record framer and SDRAM controller    1      4,000    3,918    2,615    24     12     0      0
eMMC controllers                      2      4,000    3,702    2,580    8      2      0      0
Host bridge, registers, reference     1      2,400    4,082    2,598    6      5      0      0
monitor and flash updater
Total of the units                           45,900   63,590   62,724   142    168    84     76
Whole design, flattened                               62,938   62,363          168           76
Device LFE5U-85F                             83,640            83,640   208           156
====================================  =====  =======  =======  =======  =====  =====  =====  =====

Packing adds the distributed-RAM cells (six COMB cells for each 16 x 4 RAM)
and a feed-in carry cell before every carry chain, and a pass-out cell after a
chain whose carry out is read (the flow unhooks the others after synthesis),
so the image needs 70,532 COMB cells of the device's 83,640 (84%), 62,189
flip-flops (74%), 168 block RAMs (80%) and 76 multipliers (48%). That fits,
but nextpnr has not yet placed and routed it (run record of the place and
route attempts, second round). The lanes are still the main cause: a lane
takes about 1,350 LUT-equivalents and 1,530 flip-flops against the plan's 850
LUTs. What is left there is mostly the
segment and sum arithmetic, the dump header path into the block RAM and the
two-slow state of both contexts. The searchers, the eMMC controllers and the
host units are 0.9 to 1.7 times their estimates, and the others are close to
theirs.

The loop engine's block RAMs include the 48-dump input buffer (two more than
the plan), which keeps the dump collector from stalling, and a program memory
of 2,048 words. The searchers read the lanes' carrier table from a block RAM of
their own, 19 each.
