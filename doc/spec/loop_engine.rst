Loop engine
===========

One engine in clk_core closes the carrier and code loops of all 48 channels. It
takes each dump record from its own input buffer, loads the channel's state
from block RAM, runs the discriminators, the loop filters, bit synchronization,
the lock detectors and the sequencer step of that channel, sends the new
frequency words to the lane with the commit for epoch k+2, writes one channel
status word and stores the state back. Between dumps the same engine runs the
sequencer's housekeeping (search jobs, starts, hand-over and stops, described
in the sequencer section).

The arithmetic below is exact. Every value is an integer, every width and
rounding is stated, and the model follows this text bit for bit. The order in
which the RTL does the work inside one dump is free, because nothing here
depends on it.

Notation
--------

``x >>> n`` is an arithmetic shift right, so it rounds towards minus infinity.
``sat_n(x)`` clamps a signed value to ``[-2^(n-1), 2^(n-1) - 1]`` and
``satu_n(x)`` clamps to ``[0, 2^n - 1]``. Values said to wrap are kept modulo
2^n and read as two's complement. ``floor`` and ``ceil`` are exact on integers.
``sgn(x)`` is 1 when ``x < 0`` and 0 otherwise. The carrier word LSB is
``40e6 / 2^32 = 0.0093132`` Hz, and 1 Hz is 107.374 word LSB. The front end is
taken to keep the spectrum upright, as the searcher also assumes, so a higher
carrier word means a higher Doppler.

Ports
-----

=====================  ======  =====  ========================================
Port                   Dir     Width  Meaning
=====================  ======  =====  ========================================
clk_core, rst_core_n   in      1      clock and domain reset
count_now              in      48     published sample count
dump_valid             in      1      dump stream from the collector
dump_first, dump_last  in      1      words 0 and 20 of a record
dump_data              in      32
dump_ready             out     1      room for a whole record in the buffer
res_*                  in             search results (sequencer section)
res_ready              out     1
job_*                  out            search jobs (sequencer section)
job_ready              in      1
sw_valid               in      1      one-cycle switch stamp
sw_tag                 in      48     tag of the switch
sw_to_tcxo             in      1      clock now from PLL_T (a level)
delta                  in      32     last good δ, signed, units of 2^-40
delta_valid            in      1
creg_*                 in/out         core register bus, 0x5000-0x5FFF and
                                      0x6100-0x61FF
lc_valid, lc_lane,     out            lane command bus, registered
lc_ctx, lc_addr,
lc_data
chs_valid, chs_data    out     1,128  channel status, one word per dump
loop_busy              out     1      a dump is buffered or being processed
=====================  ======  =====  ========================================

Dump intake
-----------

Dumps go first into an input buffer of 1,024 words of 32 bits (two block RAMs),
which holds 48 whole records. ``dump_ready`` is high whenever at least 21 words
are free, so the collector is never held for more than the few cycles of one
record. All 48 dumps of one sample therefore leave the collector in about 1,100
cycles, far inside the 24,000-sample limit of past-only tag extension. The
engine processes the records in the order in which they arrived.

Only words 0 to 2, the sums of replicas 1, 2, 3, 5 and 6, and words 18 to 20
are used. Below, ``T_k`` is the dump's tag, ``I_r`` and ``Q_r`` are the sums of
replica ``r`` (28 bits, signed), ``psi_k`` is word 18, ``f_k`` word 19 and
``g_k`` word 20. The prompt is replica 2, early 1 and late 3, and replicas 5
and 6 are the noise references.

Every channel in pull-in or track is processed on each of its dumps. A dump of
a channel in any other state (for example one still in the buffer when its
channel was stopped) is dropped without a status word. After a START the
channel also drops every dump until the one with the first flag, so a dump
of the previous run that was still in flight can never reach the new loop.

Epoch length and switch stamp
-----------------------------

The engine needs the tag of the next epoch's first sample. With ``N`` the epoch
length in generator chips (channel table, CODE_MODE bits 31:16), the number of
samples in epoch k is

``L_k = ceil((2N × 2^32 - psi_k) / g_k)``

and ``T_next = T_k + L_k``. This follows from the lane: ``psi_k`` is the code
phase after the increment of the epoch's first sample, and the epoch ends at
the sample that makes the ``2N``-th half-chip carry.

Here δ is positive when the external reference runs faster than the TCXO, so
that on the TCXO every signal appears δ times its carrier frequency higher.
A switch stamp (``sw_valid``) loads the stamp register with ``S = sw_tag``, the
direction ``sw_to_tcxo``, ``delta`` and ``delta_valid``, and increments a 4-bit
stamp number. Each channel keeps the stamp number it last applied, set to the
current number when it starts. A dump is the channel's switch dump ``e_s`` when
the channel has not applied the current stamp and ``S < T_next``. The engine
then marks the stamp applied, sets the exclusion count to 2, sets the settling
count to the SETTLE register, and adds the correction

``df = (delta × RF) >>> 32``, negated for a switch to the reference, zero when
``delta_valid`` was low at the stamp,

to the frequency integrator as ``F += df × 2^24``. ``RF`` is the channel's
RF_CARRIER word. Because the new words of dump ``e_s`` take effect at epoch
``e_s + 2``, that is the first epoch with the correction. The words already
sent for epoch ``e_s + 1`` are not rewritten. A dump is excluded while the
exclusion count is non-zero, and the count then falls by one, so dumps ``e_s``
(which straddles the switch) and ``e_s + 1`` (made with old words) are excluded
and ``e_s + 2`` is the first one used again. The code word follows through the
carrier aiding, which turns ``df`` into the step of δ that every code rate
sees.

The stamp reaches the engine a few cycles after ``count_now`` passes ``S``,
while the dump that contains ``S`` cannot be collected before ``count_now``
passes ``T_next``, so the decision depends on tags alone. Stamps closer
together than 2 ms are not expected. If one arrives before a channel has used
the one before, that channel applies only the newer one.

Discriminators
--------------

An excluded dump gives ``e_p = e_f = e_c = 0``.

**Arctangent.** The table ``A[r] = round(2^16 × atan(r / 256) / (2π))`` for
``r = 0 .. 255``, rounded half away from zero, holds angles in units of 2^-16
cycle (``A[0] = 0``, ``A[1] = 41``, ``A[128] = 4836``, ``A[255] = 8172``). For
signed ``x`` and ``y`` the function ``atan2q(y, x)`` is:

1. ``ax = |x|``, ``ay = |y|``. If both are zero the result is 0.
2. ``mx = max(ax, ay)``, ``mn = min(ax, ay)``,
   ``r = min(255, floor(256 × mn / mx))``, ``a = A[r]``.
3. If ``ay > ax``, ``a = 16384 - a``. If ``x < 0``, ``a = 32768 - a``. If
   ``y < 0``, ``a = -a``.

The result lies in ``[-32768, 32768]``. The quotient is exact for any operand
width, so no normalization enters the definition.

**Costas PLL.** ``e_p = atan2q(Q', |I_2|)`` with ``Q' = Q_2`` when ``I_2 >= 0``
and ``Q' = -Q_2`` otherwise. It lies in ``[-16384, 16384]``, a quarter cycle
each way, and a positive value means the signal leads the replica. In pull-in
before bit synchronization the PLL is open and ``e_p = 0``, so the FLL alone
pulls the channel in and the rate integrator stays at zero.

**FLL.** Before bit synchronization, and in track, the discriminator compares
consecutive epochs. With the previous dump's prompt ``(I', Q')``,

``cross = I' × Q_2 - Q' × I_2`` and ``dot = I' × I_2 + Q' × Q_2``

are exact (57 bits), and ``e_f = atan2q(cross, dot)`` in units of 2^-16 cycle
per epoch, which covers ±500 Hz at 1 ms epochs. ``e_f = 0`` when the previous
dump was excluded or does not exist (first dump after a start), and, once the
channel has bit synchronization, when this dump starts a bit (bit phase 0),
because the pair then straddles a possible data transition. Before bit
synchronization a data transition costs one wrong value in about 40 pairs,
which the FLL bandwidth absorbs.

In pull-in with bit synchronization the discriminator compares the two halves
of each bit instead, which no data transition separates. With ``h = floor(P /
2)``, the engine keeps the block sums ``(HI, HQ) = (BI, BQ)`` of the lock
detectors (below) after the dump with bit phase ``h - 1``. On the dump with
bit phase ``P - 1``, with ``(BI, BQ)`` including this dump,
``SI = BI - HI``, ``SQ = BQ - HQ``,

``cross = HI × SQ - HQ × SI`` and ``dot = HI × SI + HQ × SQ``

are exact (at most 60 bits), and ``e_f = 2 × atan2q(cross, dot)``. Every other
dump of such a channel has ``e_f = 0``, and so does every dump when ``P < 2``.
A GPS bit gives halves of 10 ms, which cover ±50 Hz, and a GLONASS meander
period halves of 5 ms, which cover ±100 Hz. The factor 2 keeps the loop gain
of the 1 ms discriminator, because the value arrives once in ``P`` dumps and
measures ``P / 2`` epochs. At 30 dB-Hz the 1 ms pair leaves the 1.33 Hz FLL of
the pull-in set with tens of hertz of frequency noise, and the 10 ms halves
cut that by about a factor of ten, which lets the PLL hold.

**DLL.** The envelope of a replica is
``amp(I, Q) = mx + (mn >> 2) + (mn >> 3)`` with ``mx`` and ``mn`` the larger
and smaller of ``|I|`` and ``|Q|``. With ``E = amp(I_1, Q_1)``,
``L = amp(I_3, Q_3)``, ``d = E + L`` and ``n = |E - L|``, the error is
``r = min(255, floor(256 × n / d))``, taken positive when ``E >= L`` and
negative otherwise, and 0 when ``d = 0``. For a triangular correlation and
early and late replicas half a chip either side of the prompt, ``e_c`` is the
code error in units of about 1/512 chip, positive when the signal's code is
ahead of the prompt.

Loop filter and NCO words
-------------------------

The carrier loop is a third-order Costas PLL with a second-order FLL feeding
the same two integrators. ``F`` is the frequency integrator (56 bits, wraps,
carrier word × 2^24) and ``R`` the rate integrator (32 bits, wraps, carrier
word × 2^24 per epoch). With the coefficient set selected below, for every dump
in this order:

1. ``R = R + K3 × e_p + F2 × e_f``
2. ``F = F + R + K2 × e_p + F1 × e_f`` (using the new ``R``), then the switch
   correction if this is dump ``e_s``
3. ``f_out = (F + K1 × e_p) >>> 24``, kept to 32 bits
4. ``D = f_out - IF`` as a signed 32-bit difference, with ``IF`` the channel's
   CARRIER_IF word
5. ``g_out = CODE_RATE + ((AID × D) >>> 40) + ((C1 × e_c) >>> 8)``, kept to 32
   bits, with ``AID`` the channel's CODE_AID word (unsigned)

Excluded dumps run the same steps with zero errors, so the rate integrator
keeps carrying the vehicle dynamics. The coefficients are unsigned 24-bit
register values. The set is the channel's pull-in set in pull-in, its settling
set in track while the settling count is non-zero, and its track set otherwise
(channel table, CONTROL). In track with a non-zero settling count ``c``,
``e_f`` is also set to 0 once ``c + SETTLE_FLL <= SETTLE``. The settling set
therefore runs its FLL on the first SETTLE_FLL dumps counted from the switch
dump ``e_s`` and is a PLL alone for the rest of settling.

The engine then sends three lane commands to the channel's lane
(``lane = channel >> 1``, ``ctx = channel & 1``): CARRIER_FREQ with ``f_out``,
CODE_FREQ with ``g_out`` and COMMIT with ``(epoch_k + 2) mod 256``, where
``epoch_k`` is the epoch number in word 1 of the dump. Words made from dump k
therefore govern epoch k+2. A context keeps its words when a commit arrives
late, and the dump of the epoch that got it carries the late flag, which the
engine passes on in the status word.

Default coefficient sets
------------------------

The registers start with the sets below. They follow from the usual
continuous-time loops with ``T = 1 ms`` and rectangular integration. For a
third-order PLL of noise bandwidth ``Bn``, ``w0 = Bn / 0.7845``,
``K1 = 2.4 w0 G``, ``K2 = 1.1 w0^2 T G`` and ``K3 = w0^3 T^2 G``. For a
second-order PLL with damping 0.707, ``w0 = Bn / 0.53``, ``K1 = 1.414 w0 G``,
``K2 = w0^2 T G`` and ``K3 = 0``. For a second-order FLL of bandwidth ``Bf``,
``wf = Bf / 0.53``, ``F1 = 1.414 wf G`` and ``F2 = wf^2 T G``. Here
``G = 2^32 / (40 × 10^6) × 256`` (107.374... × 256, not rounded) converts Hz
per cycle of error into integrator units.
A first-order FLL (``F2 = 0``) has the loop gain ``F1 / G`` per second and the
noise bandwidth ``F1 / (4 G)``.
The DLL gain for a first-order loop of bandwidth ``Bd`` is
``C1 = 8 Bd T / 512 × 2^32 / 40,000 × 256``, so ``C1 = 429.5 Bd``. Each value is rounded half away from zero.

===  =============  =========  =======  =====  =========  ======  =====
Set  Use            K1         K2       K3     F1         F2      C1
===  =============  =========  =======  =====  =========  ======  =====
0    pull-in        840,927    4,913    57     146,670    0       859
1    track          840,927    4,913    57     0          0       429
2    settling       3,666,761  244,640  0      5,497,558  0       859
3    spare          840,927    4,913    57     0          0       429
===  =============  =========  =======  =====  =========  ======  =====

Set 0 is the PLL of the track set with a first-order FLL and DLL 2 Hz. Its
``F1`` is that of a 2 Hz second-order FLL, which alone gives 5.34 per second
and a noise bandwidth of 1.33 Hz. Before bit synchronization the PLL is open,
and the FLL pulls a start up to 250 Hz off in about a second. After it the
PLL closes with a zero rate integrator, and the FLL runs on the halves of
each bit. Set 1 is PLL 10 Hz alone and DLL 1 Hz, for
which the usual thermal jitter estimate at 30 dB-Hz with 1 ms epochs gives
about 7 degrees rms. The FLL is left out of the track set because its 1 ms
cross product is too noisy at 30 dB-Hz.

An FLL that also feeds the rate integrator (``F2`` above zero) random-walks
it on the noise of the half-bit discriminator at 30 dB-Hz. The PLL then holds
a static phase error of 30 degrees or more against that rate, and the carrier
lock test never passes, which the model showed on GLONASS L1 with a 2 Hz
second-order FLL. The pull-in FLL is first order for that reason. The earlier
pull-in set (PLL 18 Hz, FLL 10 Hz) held no satellite at 30 dB-Hz (run record
"Figure: acquisition and hold at 30 dB-Hz").

Set 2 serves the re-lock after a reference switch, in two stages. It is a
second-order PLL of 50 Hz (``w0 = 94.3`` rad/s, damping 0.707) with DLL 2 Hz
throughout, and on its first SETTLE_FLL dumps also a first-order FLL with the
loop gain ``F1 / G = 200`` per second (time constant 5 ms, noise bandwidth
50 Hz). It leaves ``K3`` and ``F2`` at zero so that the rate integrator keeps
the value it had before the switch, because a wide loop that also integrated
the rate would hand a noisy rate back to the 10 Hz track loop at the end of
settling. The gains must come from the second-order design. Third-order gains
with ``K3`` taken out make an overdamped loop (damping 1.14, slow pole near
24 rad/s) that still holds a static phase error of 30 to 50 degrees when
settling ends.

After the correction, the residual of δ is a frequency step at an arbitrary
phase, 79 Hz at GPS L1 for a δ that is 0.05 ppm off. The PLL cannot hold that
step, because its proportional path carries at most ``K1 / G`` times a quarter
cycle, 33 Hz, at the edge of the Costas range. It slips while the FLL pulls.
The first FLL value comes from dump ``e_s + 3``, since ``e_s + 2`` follows an
excluded dump. To bring 0.1 ppm (158 Hz at GPS L1) within 16 Hz, where the PLL
holds with less than 45 degrees, the FLL then needs ``ln(158 / 16) = 2.3``
time constants, about 11 dumps, which gives the reset value of 14 for
SETTLE_FLL.

From then on the FLL is left out. Once the PLL holds, the FLL has no frequency
error to pull on and only damps the phase. With both, the static phase error
decays at the slow root of ``s^2 + (K1 + F1) / G s + K2 / (G T) = 0``, 29 per
second, and with the PLL alone at ``0.707 w0 = 67`` per second. The FLL also
puts its discriminator noise into ``F``, ``F1 / G`` times the phase noise of a
dump, which is 4 Hz rms at 45 dB-Hz. The track set takes ``F`` over as it
stands when settling ends, and the 10 Hz track loop turns a few hertz of error
there into tens of degrees of phase error for over 100 ms. Set 2 with a 20 Hz
FLL through all of settling did that on the GLONASS L2 channel of the switch
figure (run record "Figure: re-lock after a reference switch, and the search
centre"). With the PLL alone in the second stage, ``F`` carries only the noise
of the PLL's integral path, and the track set takes over without a correction.

Bit synchronization
-------------------

Each channel has a bit period ``P`` in epochs (channel table, CONTROL), 20 for
GPS L1 C/A and 10 for the GLONASS meander. Before synchronization the channel
keeps a histogram of ``P`` six-bit bins and an index ``m`` that counts dumps
modulo ``P`` from the start. For every included dump whose previous dump was
also included, bin ``m`` is incremented when the pair's ``dot`` (FLL above) is
negative and the pull-in count (before this dump) is at least 1,000. When that
makes the bin 24, the histogram is judged:

* if every other bin is at most 12, the channel has bit synchronization and
  this dump starts a bit;
* otherwise all bins are cleared and counting starts again.

``P`` is at most 20, because the bins are kept in two 64-bit words.

``m`` then advances. At 45 dB-Hz the winning bin reaches 24 after about 48 bits
(about one second for GPS) while the others stay near zero. On noise every bin
grows at the same rate, so the test fails.

The sign of ``dot`` finds a transition without carrier phase lock, as long as
the frequency error turns the carrier by well under a quarter cycle per epoch,
so the FLL alone brings a channel to bit synchronization. The sign of
``I_2`` would need the PLL to hold first, which at 30 dB-Hz it does not do
before the half-bit discriminator is available. The first 1,000 dumps are not
counted, so that the FLL has pulled in the offset of the search bin before the
histogram starts. Without the gate the model synchronized a GLONASS meander
within a second of the start while the channel was still 150 Hz off, outside
the ±100 Hz of its half-bit discriminator, and the FLL then ran away.

With bit synchronization each dump has a bit phase ``b`` (0 to ``P-1``), 0 on
the dump that starts a bit, and a window index ``w`` (0 to ``W-1``), where
``W`` is the decision length in epochs (channel table, CONTROL), 20 for 1 ms
epochs. ``W`` must be a multiple of ``P``. On the dump that declares
synchronization both are 0 and the lock detector state below is cleared before
that dump is accumulated. A channel whose table sets sync-at-start, which every
linked GPS L2 channel does, has bit synchronization from its start with
``b = w = 0`` on the first dump.

Lock detectors
--------------

The detectors run only with bit synchronization, so every coherent block is
aligned to the data. Every value below fits 32 bits. ``sat_32`` clamps to
``[-2^31, 2^31 - 1]`` and ``satu_31`` to ``[0, 2^31 - 1]``. On each dump, with
``>>>`` applied to the 28-bit sums:

1. If the dump is included, ``BI += I_2 >>> 1`` and ``BQ += Q_2 >>> 1`` (block
   sums, which cannot overflow 32 bits in 20 epochs), and
   ``NW = satu_31(NW + ((i5^2 + q5^2 + i6^2 + q6^2) >> 7))`` with
   ``i5 = I_5 >>> 10`` and likewise for ``q5``, ``i6``, ``q6``.
2. If ``b = P - 1`` the block closes: ``u = BI >>> 12``, ``v = BQ >>> 12``,
   ``DW = sat_32(DW + u^2 - v^2)``, ``PW = satu_31(PW + u^2 + v^2)``, and
   ``BI = BQ = 0``. A block with no included dump adds zero.
3. If ``w = W - 1`` a decision is made:
   ``DF += (DW - DF) >>> 4``, ``PF += (PW - PF) >>> 4``,
   ``NF += (NW - NF) >>> 4``, the
   count ``H`` of decisions since the detectors were cleared rises by one and
   saturates at 31, and ``DW = PW = NW = 0``. Then, unless the settling count
   is non-zero (which holds both flags at their values), the flags become

   * carrier lock: ``H >= 16`` and ``4 × DF > 3 × PF``,
   * code lock: ``H >= 16`` and ``PF > 4 × NF``.

4. ``b`` and ``w`` advance modulo ``P`` and ``W``.

The carrier test is the narrow-band estimate ``cos 2φ = DF / PF > 0.75`` over
coherent blocks of one bit. The code test compares the prompt's block power
with the noise replicas' power. Both are scaled to ``2^-25`` of the squared
sums, so the noise in ``PW`` over ``W / P`` blocks and ``NW`` over ``W`` epochs
have the same expectation, and
``PF / NF`` is about ``1 + B × C/N0 × 1 ms`` with ``B = P``. At 30 dB-Hz and
``P = 20`` that ratio is 21, against the threshold of 4. The filter constant of
1/16 averages about 31 blocks at ``P = 20``, which makes the noise-only
``cos 2φ`` estimate about 0.18 rms, and the flags are held off for the first 16
decisions while the filter fills. The filter starts at zero when the detectors
are cleared, which happens at bit synchronization and at every start.

Noise-only channels must raise either flag on fewer than 0.1% of their 20 ms
decisions. The model shows it on at least 10,000 decisions with ``H >= 16``,
taken from 48 channels started on bands without signal, half with ``P = 20``
and half with ``P = 10``, all with sync-at-start and hold set so that they keep
running. The test passes when at most 4 decisions raise a flag. For 4 in
10,000 the one-sided 95% upper confidence bound (Clopper-Pearson) is 0.092%.
Consecutive decisions of one channel are correlated through the filter, so
this bound is somewhat optimistic, and the thresholds leave more than four
standard deviations of the filtered estimate for that reason.

Sequencer step on a dump
------------------------

The channel states are 0 idle, 1 search, 2 pull-in, 3 track and 4 lost. On
each dump of a channel in pull-in or track, after the lock detectors:

=========  ========================================================  ========
From       Condition                                                 To
=========  ========================================================  ========
pull-in    a decision with bit sync, carrier lock and code lock       track
pull-in    otherwise, the pull-in count reaches PULLIN_LIMIT and      lost
           hold is clear
track      the loss count reaches LOSS_LIMIT and hold is clear        lost
=========  ========================================================  ========

Code lock alone is not enough to enter track. Before bit synchronization the
four-quadrant FLL takes a wrong half cycle from every data or meander
transition, so a channel can gain code lock while its carrier word is still
tens of hertz off. The track set, a 10 Hz PLL without FLL, cannot pull such an
offset in, and the channel would stay in track without carrier lock. In the
model a GLONASS L1 channel at ``k = -7`` did this, 20 to 60 Hz off,
when the rule asked for code lock only.

On a decision in track with the settling count at zero, the loss count
returns to zero when code lock is set and rises by one (saturating at 255)
when it is clear. The pull-in count counts the dumps of pull-in, including
this one, and saturates at 65,535. The settling count falls by one at the end
of every dump while non-zero. A channel that becomes lost gets a STOP command
at once, and the housekeeping then moves it on (sequencer section). A channel
whose enable bit has been cleared is stopped and goes to idle.

Channel status
--------------

One status word leaves on ``chs_valid`` for every dump processed, after all
its lane commands. The quality monitor takes it on every cycle and has no
ready.

==========  ==============================================================
Bits        Content
==========  ==============================================================
47:0        tag of the dump's first sample, ``T_k``
53:48       channel
55:54       band
58:56       state after this dump (0 idle ... 4 lost)
59          carrier lock
60          code lock
61          bit synchronization
62          excluded (the dump was kept from the discriminators and lock
            detectors around a reference switch)
63          late (the dump's late flag)
79:64       Doppler, signed, units of 0.5 Hz
95:80       code phase of the prompt at ``T_k``, units of 1/32 chip
100:96      epochs since the last lock decision, 0 to 19
101         idle-interleaved code (CODE_MODE bit 2)
102         first dump after a start (the dump's first flag)
127:103     zero
==========  ==============================================================

The Doppler is ``sat_16((Dk × 80,000,000 + 2^31) >>> 32)`` with
``Dk = f_k - IF`` as a signed 32-bit difference. The code phase is
``(16 × (2N - t) + (psi_k >> 28)) mod 2^16``, where ``t`` is the prompt's
history tap (TAPS bits 11:8). At the first sample of an epoch the newest
history entry is chip 0, half 0, and the prompt lags it by ``t`` half-chips, so
with the default tap of 2 the prompt is in the last chip of the previous epoch.
The epochs since the last decision are ``(w + 1) mod W`` with ``w`` this dump's
window index, so the dump that makes a decision reports 0, and the field is 0
without bit synchronization.

Registers
---------

The loop engine decodes 0x6100-0x61FF on the core register bus. Unlisted
addresses read zero and ignore writes. The coefficients hold the default sets
from configuration and keep what the host wrote through a reset of clk_core,
like the channel table. The other writable registers are reset by
``rst_core_n`` to the values shown.

===============  =============  ===========================================
Address          Reset          Content
===============  =============  ===========================================
0x6100 + 8s + 0  default set    set s: K1, bits 23:0
0x6100 + 8s + 1  default set    set s: K2
0x6100 + 8s + 2  default set    set s: K3
0x6100 + 8s + 3  default set    set s: F1
0x6100 + 8s + 4  default set    set s: F2
0x6100 + 8s + 5  default set    set s: C1
0x6120           15,000         PULLIN_LIMIT, dumps, bits 15:0
0x6121           25             LOSS_LIMIT, decisions, bits 7:0
0x6122           100            SETTLE, dumps, bits 7:0
0x6123           14             SETTLE_FLL, dumps, bits 7:0
0x6124 + b       53,687         BIN_STEP of band b, carrier word per bin
0x6128           3,346,727,763  HANDOVER_RATIO, 1227.6 / 1575.42 × 2^32
0x6130           0              dumps processed, read only, wraps
0x6131           0              start commands rejected by the window
                                check, bits 15:0, read only, saturates
0x6132           0              longest busy interval in cycles, bits
                                19:0, read only, saturates, a write
                                clears it
0x6133           0              stamp number in bits 3:0, direction in
                                bit 4, read only
0x6140 + c       0              channel c status, read only: bits 2:0
                                state, 3 carrier lock, 4 code lock, 5 bit
                                sync, 6 search job outstanding, 7 start
                                pending, 8 a start of this channel was
                                rejected
===============  =============  ===========================================

Reset
-----

A reset of clk_core alone flushes the input buffer, clears the stamp register
and returns every channel to idle. ``dump_ready``, ``res_ready`` and
``job_valid`` are low and no lane command is sent while the reset is asserted.
The channel table is block RAM and keeps its contents, so a channel that was
enabled searches again after the reset. The lanes and the search bank are
reset with the same domain, so no context is left running without its loop
and no result comes back for a job from before the reset. The program starts
by clearing the flags and disable marks of all 48 channels, which takes about
150 cycles, and a status read in that time can return a value from before the
reset. The loop state RAM is not cleared, because a start writes all ten words
of a channel.

Implementation
--------------

The engine is a small microcoded machine rather than a fixed state machine,
because a fixed machine gives every step its own adders and multiplexers. An
early version built that way took about 13,800 LUTs. The program lives in
``rtl/loop/loop_program.s`` and is assembled by ``tools/loop_asm.py`` into
``loop_code_pkg.sv``, whose function is read through a register into a
block RAM. The assembler also reorders the program to suit the pipeline
(below). ``make loop-tables-check`` assembles it again and compares. The
arctangent table and the default coefficient sets are constant vectors read
in an initial loop. Note that Yosys with read_slang gave such RAMs the wrong
contents when the loop called a case function, while both simulators got
them right.

=====================  ======================================================
Part                   Content
=====================  ======================================================
Program                2,048 words of 36 bits (1,052 used)
Registers              32 of 64 bits in distributed RAM, two read ports,
                       written at the end of the execute stage
Adder                  one 64-bit carry chain for add, subtract, and, or
Branch compare         65 bits in the read stage, equality and signed or
                       unsigned order
Shifter                one 66-bit right shifter, left shifts run on reversed
                       bits
Multiplier             33 x 33 bits signed, four 18 x 18 blocks, two stages
Divider                non-restoring, one quotient bit a cycle, 8 or 32 bits
Loop state             block RAM, 10 words of 64 bits a channel
Flags                  16 bits for each of the 48 channels in distributed RAM
                       (state, locks, bit sync, job, pending start, rejected,
                       bit edge seen, first dump awaited, previous dump
                       included, stale job), and one disable mark per
                       channel in distributed RAM of its own
Parameters             coefficients and bin steps in distributed RAM, one
                       read port for the engine and one for the host
=====================  ======================================================

The adder and the divider are carry chains of CCU2C cells in synthesis, and
the operation is chosen inside the chain's own LUTs, so neither needs a
multiplexer in front. In simulation they are plain arithmetic. The divider
keeps a negative partial remainder and adds the divisor in the next step, so
each quotient bit is the sign of a step, exactly as in restoring division. A
bin step lives in the same RAM as the coefficients and reads as its reset
value until the host writes it after a reset, so it behaves as the register
table below states.

Instructions pass a read stage, which loads both source registers into
operand registers, and an execute stage, which writes its result into the
register file at the end of its cycle. The program RAM output is registered
once more in the fabric before the read stage, because its clock-to-output
alone takes about half a cycle at 120 MHz. Every block RAM read (dump buffer,
channel table, loop state) takes its address straight from the execute stage,
and the data is registered in the fabric before it is used.

An instruction takes one cycle, a shift two, a load from block RAM three, a
multiply three and a divide 10 or 34. A taken branch costs four cycles. A
jump, call or return costs three, because the fetch turns to its target
while it is still in the read stage. The result of a load or shift is
forwarded into the operand registers of the next instruction in its last
cycle. The engine holds an instruction in the read stage for one cycle, and
sends a bubble through the execute stage, when

* it reads the result of an add, subtract, logic, immediate or input port
  instruction just ahead of it,
* it is a branch or an input port read and reads the result of a load or
  shift just ahead of it, because a branch compares its operands and a port
  read fetches its coefficient, bin step or flags word in the read stage,
* it is an input port read right behind a flags write.

``tools/loop_asm.py`` reorders the program inside each basic block to avoid
these holds. It moves only instructions without side effects (add, subtract,
logic, immediates and shifts), keeps every other instruction in program
order, respects every register dependence and leaves the branch that ends a
block last. The assembler prints the holds left in the program text, 244 in
program order and 187 after reordering. For example, in

.. code-block:: text

    ADD  t1, t1, t3
    SHR  t3, t2, t1
    ANDI t3, t3, 63
    LI   t0, 23
    BEQ  t3, t0, hist_full

the ``LI`` moves up between the ``ADD`` and the ``SHR``, so the ``SHR`` finds
``t1`` written. The ``ANDI`` still holds the ``BEQ`` for a cycle.

Each channel's loop state is kept in ten words: ``F``, ``R`` with the carrier
word of the last bit edge, the previous prompt (in pull-in with bit
synchronization the first half of the bit instead), the packed counts (pull-in,
settling, loss, bit phase, window, decisions, exclusion, stamp number), the
tag of the last bit edge, its code phase and code word, and four words that
hold the histogram before bit synchronization, the lock detector sums after
it, or the pending start while the channel is in search.

Cycle budget
------------

All 48 dumps of one sample must be processed within 85% of a millisecond
(68,000 cycles), so at most 1,400 cycles per channel, including the switch
correction. The figures below come from a replay testbench that drives
``loop_top`` with a recorded stream of dumps, search results and a switch
stamp, taken from a closed-loop simulation of one GPS L1 channel from search
through bit synchronization and track to a reference switch. The stream is
replayed for six channels (13,200 dumps, with the hand-over of a linked GPS L2
channel) and for all 48 channels with their dumps on the same samples
(105,600 dumps). The figures count the cycles that ``loop_busy`` stays high.
The replay testbench is not part of the repository.

==========================================  ========
Dump                                        Cycles
==========================================  ========
before bit synchronization                  637 to 775
with bit synchronization, no decision       521 to 894
decision (every 20th)                       1,062 to 1,091
the switch dump ``e_s``                     573 to 582
the dump that declares bit synchronization  1,194 to 1,202
mean over the six-channel run               822
==========================================  ========

The pull-in for 30 dB-Hz (bit synchronization, the open PLL and the half-bit
FLL) changed the program after these figures were taken, and the replay was
not repeated. In the loop engine testbench the longest group of 48 dumps on
one sample went from 52,058 to 54,395 cycles, 68% of a millisecond. A longer
run of that testbench, outside the repository, with 48 channels that find bit
synchronization through the histogram on one sample, took 58,269 cycles (73%)
for that group.

The two-stage settling added seven instructions, about ten cycles, to each dump
of a channel in track while its settling count is non-zero, and the figures
above were taken without them. A decision dump while settling takes about ten
cycles more than those in the table, far inside 1,400. The loop engine
testbench, whose switch finds every channel still in pull-in, now gives 54,420
cycles for its longest group.

With all 48 dumps on one sample, the longest busy interval was 55,798 cycles
(70% of a millisecond), on the sample where all 48 channels declared bit
synchronization. The mean over the 2,200 bursts of that run was 40,078 cycles
(50%). Taking the worst dump for every channel, 48 dumps need 57,700 cycles,
72% of a millisecond.

Resources
---------

The figures come from nextpnr out of context (``make loop-ooc``, three seeds,
run record "Figure: re-lock after a reference switch, and the search centre"),
where the engine reaches 130.9 to 132.3 MHz on grade 8. An area
pass took the engine from 4,506 to 3,842 TRELLIS_COMB without changing any
cycle count, output or register value (run record "Loop engine alone at 120
MHz, grade 8"), but with 3,939 it is still above the specification's 3,000
LUTs. Its block RAMs exceed the 4 of the specification by the 2 of the input
buffer and the 4 of the program. It uses 4 of its 8 multipliers.

=====================  =======
Resource               Count
=====================  =======
TRELLIS_COMB           3,939
TRELLIS_FF             2,035
TRELLIS_RAMW           116
DP16KD                 10
MULT18X18D             4
=====================  =======

The main costs are the register file (64 of the 116 distributed RAM cells and
their bank multiplexers, about 700 cells), the 66-bit shifter (about 600),
the input port and result multiplexers, the forwarding multiplexers and the
compares of the read stage.
