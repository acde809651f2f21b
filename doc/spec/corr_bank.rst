Correlator bank
===============

The correlator bank (``corr_bank``) takes the sample word and its 16-bit tag from
the capture stage, spreads them over a register tree to 24 tracking lanes and
four searcher leaves, runs two channel contexts in every lane and hands the
finished dumps to the loop engine as 21-word records. Channel ``c`` is context
``c mod 2`` of lane ``c / 2``. The arithmetic of a context is the one in the
lane section, and everything below is how the RTL carries it out.

Ports
-----

All ports are in clk_core.

==================== ===== ====== ================================================
Port                 Dir   Width  Use
==================== ===== ====== ================================================
``clk_core``         in    1
``rst_core_n``       in    1      asserted asynchronously, released in step
``sample_en``        in    1      one cycle in two, phase kept through resets
``sample_word``      in    16     valid with ``sample_en``
``sample_tag``       in    16     low bits of the tag of ``sample_word``
``count_now``        in    48     published count for past-only extension
``lc_valid``         in    1      lane command bus, one command per cycle
``lc_lane``          in    5
``lc_ctx``           in    1
``lc_addr``          in    4
``lc_data``          in    32
``srch_sample_en``   out   4      searcher leaves
``srch_sample_word`` out   64     leaf ``i`` in bits ``16i+15:16i``
``srch_sample_tag``  out   64
``dump_valid``       out   1      dump records, formats section
``dump_data``        out   32
``dump_first``       out   1      word 0
``dump_last``        out   1      word 20
``dump_ready``       in    1
``late_count``       out   16     commits applied late, all lanes, saturating
``overrun_count``    out   16     lost segments and unread dumps, saturating
==================== ===== ====== ================================================

Sample tree
-----------

The tree has a root register, four branch registers and 28 leaves. Each branch
drives six lanes and one searcher, and every leaf is three registers from the
``corr_bank`` inputs, so a lane and a searcher see a sample in the same cycle.
The enable travels every cycle, while the word and the tag load only on the
enable of the level above. A leaf therefore holds its word and tag in the
enable cycle and the cycle after it, which are exactly the two cycles in which
a lane serves its two contexts. Every register of the tree carries ``keep`` on
its ``always_ff`` block, and every copy is a variable of its own generate block.
Yosys merges equal flip-flops, and neither ``keep`` on the declaration nor on the
elements of an unpacked array stops it. A bank synthesized that way had one leaf
driving all 24 lanes. ``flow/ooc/check_lane_fanout.py`` fails when two lanes or
two branch copies share a net in the synthesized bank, and ``make corr-place``
runs it before placement.

The command bus and the collector's read requests use the same shape with a root
and four branch registers, and every lane registers its own command. The lane's
command register loads only when the command names that lane, which keeps the
24 copies apart as well. A command
on ``lc_*`` in cycle ``u`` is in effect, for both contexts, for every sample
whose ``sample_en`` reaches ``corr_bank`` in cycle ``u + 1`` or later. A START
must be on the bus two cycles before the ``sample_en`` of the sample it names,
which the 64-sample window of the issuer always gives.

Both contexts follow this rule, and the one exception is the commit check
described under starting, stopping and commits below. For context 1 the rule
takes a cycle of delay in the lane. ``make tb-corr-edge`` sends a STOP
(channel 19) and a late COMMIT (channel 47) in the ``sample_en`` cycle of the
sample that ends their epoch, commits of both contexts in each of the six
cycles around the first sample of their target epoch, and a commit right
behind an on-time one (run record "Code NCO at whole-sample half-chips, and
random start values in the lane", second search).

Lane
----

Slots and two-slow state
~~~~~~~~~~~~~~~~~~~~~~~~

Context 0 is served in the cycle in which the leaf shows ``sample_en`` and
context 1 in the next one. Every feedback register of the code and carrier
state is a pair. The ``_b`` register holds the context served in this cycle and
the ``_a`` register the other one, and the pair rotates on every cycle, so no
multiplexer picks a context. The slot logic writes ``_a`` from ``_b``. The NCO
additions run in the following cycle on the ``_a`` copy while the other context
is served, which gives each 32-bit carry chain a cycle of its own. The carry out
of the code NCO is registered and is the half-chip step of the next sample.

The frequency words in use are not pairs. Each context has its own carrier and
code word in flip-flops, loaded from the pending words through their enables at
a start or an apply and cleared by a STOP, so no multiplexer sits in front of
them. The NCO adder picks the word of the context it serves inside its carry
cells (see the lane adder below). A stopped context therefore runs with
frequency zero and holds its phases, and a phase write goes straight into its
phase pair, as described under starting and stopping. Other settings that the
slot needs at once (start tag, combine mode, taps, flags, band) are two-entry
arrays of flip-flops read with the served context. The LFSR states, the
counters and the code settings behind them are kept in RAM, as described under
the code generator below.

Every comparison that the slot needs is made ahead of it, so the slot sees
single bits: the last chip of the epoch and the LFSR reloads from the code
generator, and the start match. The start match compares the tag of the current
sample plus one with the start tag, since tags are consecutive. A third
register per context holds the armed bit and the match together, made from
their next values, so the start is one LUT after the context bit and behaves
exactly as the AND of the two.

The context bit is a copy of ``sample_en`` delayed by one cycle. The slot logic
has its own copy, and the NCO adders, the code generator and the replica reader
each get another, all with ``keep`` so that synthesis does not merge them. The
adders and the generator work on the context served in the previous cycle,
which their copy gives directly.

A sample passes four stages: the slot (code step, history, epoch end, table
address), the table read with one replica code read from the new history, the
two multipliers (``x × C`` and ``x × D``, 5 by 8 bits), and the segment stage.
A slot without a running context gives the multipliers a level of zero.

The code history is a ring of 16 entries per context in distributed RAM. A
half-chip step writes the new ``H[0]`` one place on and moves the write
pointer, so nothing shifts. Replica ``r`` is the entry ``tap_r`` places behind
the pointer. A count of the entries written since the start (saturating at 16)
makes older entries read as idle, which is how a start clears the history. An
entry holds the idle bit, the sign of the chip and the sign parity.

Replica codes
~~~~~~~~~~~~~

The seven replica codes only change at a half-chip step, so the lane does not
form all seven for every sample. The ring has one read port, and in the stage
after the slot it reads one replica per sample for the context served. Which
replica is read is a turn counter that both contexts share and that steps
through 0 to 6 once per sample. The code read is kept in a 14-bit register per
context, two bits per replica. Any seven consecutive samples read every
replica once, and a half-chip step comes nine samples or more after the one
before, so when a step ends a segment all seven codes of that segment are in
the register. The step copies them into a second register of its context, from
which the flush takes them into the hold of the engine.

The first segment after a start is the exception, because the start code phase
may put the first half-chip step as early as the next sample. Its history is
chip 0 alone, so a replica whose tap is zero carries chip 0 and every other
replica is idle. The lane keeps a seven-bit mask of the taps that are zero,
made when TAPS is written, and the sign of chip 0 from the start. The flush of
a first segment takes its codes from these instead of the register. A
simulation check in the lane reports any other segment shorter than seven
samples.

The taps and alternating-sign flags are read at every turn, so a change while
the context runs reaches the codes within a segment or two, and the mask of
zero taps at once. The lane section leaves such a change undefined until the
next start.

Code settings and the code generator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every command that reaches a lane is also written into a second block RAM of
the lane, the settings RAM, at the address formed by the context and the
register number. The command bus owns its write port and the code generator its
read port, which is 34 bits wide. Bits 33 and 32 hold whether bits 31:16 and
26:0 of the command equal 1, which spares the generator a compare behind the
slow RAM output. The first block RAM could not take the commands, because its
port B is 16 bits wide and busy with dumps, while the bus may bring a 32-bit
command every cycle with no back pressure. A write queue for the longest burst
to one lane (28 commands when both contexts are set up) would need more
flip-flops than the settings themselves.

The two LFSR states, their step counters and the chips-left counter of the
epoch of both contexts are ten words in a distributed RAM of 16 words by 27 bits.
The slot does not read them. A chip step takes its chip bits, the two reload
flags and the epoch end from five flags per context that the generator prepared
after the previous step:

========================= =====================================================
Flag                      Meaning for the next chip step
========================= =====================================================
``next_bit1``,            bit 0 of the LFSR state after a plain step, that is
``next_bit2``             ``S[1] ^ (S[0] & M[0])``
``next_reload1``,         the step counter reads 1, so the step reloads the
``next_reload2``          initial state, whose bit 0 is kept in a flip-flop
``next_last``             the chips-left counter reads 1, so the step ends the
                          epoch
========================= =====================================================

Bit 0 of each mask and initial state is kept in flip-flops for these flags. The
chip step then orders the generator to bring the words up to date: each LFSR is
shifted and gets its mask when bit 0 was set, or takes its initial state at a
reload, each counter counts down or takes its length, and the chips-left counter
counts down or takes the epoch length at an epoch end. A start orders all five
words loaded. An idle chip of an interleaved code orders only the chips-left
counter.

The generator takes one word per cycle, and the contexts take turns. A word is
read from the settings RAM, registered once more in the fabric because the RAM
output is slow, and in the next cycle the state word is read, stepped and
written back together with its flag, so a word takes three cycles and a context
gets a new word every second cycle. The five words of a context are done within
six samples. Half-chip steps of a context are at least nine samples apart, so
chip steps are at least 18 samples apart, and the first chip step after a start
comes no sooner than sample 10. The flags are therefore ready before a step reads
them. A start drops the word in flight for its context. A simulation check in
the lane reports a chip step that comes while a word of its context is still
open.

On its way into the fabric register the epoch length moves from bits 31:16 to
bits 15:0, so every word loads from the same bits. The chips-left counter uses
bits 15:0 only and its upper bits may hold anything. A counter that counts down
goes through the carry cells of a lane adder, which pass the LFSR step or the
loaded value through otherwise.

Because the lengths, masks and initial states are read at every step, a write
to them while the context runs can take effect before the next start, which the
lane section allows. For the same reason the settings RAM is marked
``no_rw_check``, so synthesis adds no logic for a read that meets a write to the
same word.

Segment sums and the accumulator engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Between two half-chip steps the code history does not change, so all seven
replicas are constant. The segment stage therefore sums only ``a`` and ``b``
over the samples since the last step (two 18-bit sums per context). At a step
the finished segment, with the replica codes and the bank it belongs to, is
placed in a hold register of its context, and the next segment starts with the
current sample. We require a code frequency word of at least 2^26, so a segment
has at most 64 samples and its sums stay within 64 × 1,905 = 121,920, inside the
±131,072 of 18 bits. The engine sign-extends a held sum to 28 bits, so the sums
are exactly those of the lane section. GLONASS, the slowest code, uses about
1.6 times the lowest word. A simulation check in the lane reports a word below
the limit when it is loaded at a start or a commit.

The accumulator engine adds a held segment into the fourteen sums, one replica
per cycle with one adder for I and one for Q, so a segment takes one cycle to
start and seven to add. The sums of each context live in two distributed RAMs
(I and Q) of 16 words by 28 bits, addressed by bank and replica, and the adder
picks the RAM of the context in its carry cells. The operand of the next
replica is registered a cycle ahead with its sign applied: a negative replica
adds the inverted segment sum with a carry in, and an idle one adds zero. The
engine alternates between the contexts when both wait.

Word 7 of every bank is never written and stays zero, which the RAMs' initial
value gives. One fresh flag per bank makes the engine read that word instead
of the stale sum, so the first add of an epoch is a write. A flag per bank is
enough because the first segment of a bank writes all seven replicas. Outside
a segment the operands are zero, so the bank copy reads the closed sums through
the same adders.

Lane adder
~~~~~~~~~~

Yosys never puts a select or a clear in front of an adder into the adder's own
carry cells, so ``lane_adder`` instantiates the CCU2C cells itself under
``ifdef SYNTHESIS`` and gives the plain sum otherwise. Each half cell's LUT4
takes the first operand on input A and the select and both second operands on
B, C and D. The carry logic takes the LUT4 entries for C = D = 0 as the
generate term, so those entries are chosen to give the right carry whenever the
propagate is low (they equal A in modes 0 and 1). Half cell 0 takes the
carry-in signal on A with D tied high, so its propagate is always low and it
generates the chain's first carry from the carry-in alone. The half cell after
the top bit passes the carry out to its sum output.

Because half cell 0 stops any carry that comes in from below, adders can share
one carry chain through the ports ``chain_in`` and ``chain_out``. nextpnr adds
a feed-in and a pass-out pair of cells to every chain, four COMB cells each, so
the lane runs its seven adders in two chains: the carrier NCO, the code NCO and
the generator word (48 CCU2C), then the segment sums and the engine sums (50
CCU2C). For the same reason the lane's small sums and compares (increments,
the commit differences, the ring read address, the port B addresses) are
written as a ripple of gates, which Yosys maps to LUTs instead of chains of
their own.

====== ====================================== =====================================
Mode   Sum                                    Used for
====== ====================================== =====================================
0      ``a + (sel ? b1 : b0) + cin``          carrier and code NCOs (word of the
                                              context), sums (RAM of the context)
1      ``a + (sel ? 0 : b0) + cin``           segment sums (cleared at a step)
2      ``sel ? a - 1 + cin : b0 + cin``       code generator words
====== ====================================== =====================================

``make corr-adder-check`` proves each width and mode that the lane uses equal
to the plain sum with Yosys SAT, on the CCU2C model of the Yosys ECP5 library,
and then requires the proof of mode 2 against mode 1 to fail. The chain input
is left free in the proof. ``lint-corr`` runs it. The CCU2C blackbox that
read_slang needs comes from ``rtl/acq/acq_accumulator.sv``, so ``CORR_RTL``
lists that file.

Closing an epoch
~~~~~~~~~~~~~~~~

The lane section closes all fourteen sums at the first sample of the next epoch,
and both contexts may end on the same sample. The block RAM port takes 16 bits
per cycle, so a copy of 14 × 28 bits takes 28 cycles, and both contexts at once
take 56. Copying needs a shadow register per context.

We close by switching bank instead. Each context has two banks of sums and
changes bank at every epoch end. The step that starts a new epoch flushes the last
segment of the old epoch into the old bank, and the new segment goes to the new
bank, so nothing is copied at the boundary and two contexts closing together
cost nothing extra. When the engine has added the closing segment, the lane
copies the old bank into the dump buffer in block RAM in cycles in which the
engine is not adding, and marks it fresh again.

==================================== ============================================
Way of closing                       Flip-flops per lane for sums and closing
==================================== ============================================
Sums in registers, shadow register   784 for the sums and 784 (2 × 14 × 28) for
per context                          the shadows
Sums in registers, narrow side sums  784 and about 476 (2 × 14 × 17)
until copied
Bank switch in distributed RAM       none for the sums. Segment sums 72, holds
                                     104, engine operands 38
==================================== ============================================

The cost is one limit. In the worst case a segment waits eight cycles for the
other context and takes eight more, so a context may flush one segment per
eight samples, and the bank copy needs idle engine cycles as well. The code
frequency word must therefore not exceed ``2^32 / 9`` (477,218,588, a half-chip
step at most every nine samples, about 2.2 Mchip/s). GPS C/A and GPS L2 use 46%
of that and GLONASS 23%. A segment that arrives while the hold of its context
is still full is lost and counted in ``overrun_count``.

Dump buffer and block RAM
~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane's first DP16KD is used as 1,024 words of 16 bits. Port A reads the
carrier table (words 0 to 511, entry ``i`` holding ``C[i]`` in bits 15:8 and
``D[i]`` in bits 7:0, generated by ``tools/gen_carrier_table.py``). Port B
serves the dump buffers from word 512: context ``c`` and bank ``k`` own 64 words from
``512 + 128c + 64k``. The bank of an epoch is also its buffer.

====== ===============================================================
Word   Content
====== ===============================================================
0      tag of the first sample, low 16 bits
1      bits 7:0 epoch number, 8 late, 9 first
2-3    carrier phase at the first sample, low half first
4-5    code phase at the first sample
6-7    carrier frequency word of the epoch
8-9    code frequency word of the epoch
10     bit 0 period flag, bits 2:1 band at the end of the epoch
16-43  sums I0, Q0, I1 ... Q6, low 16 bits then bits 27:16
====== ===============================================================

Port B takes its address, write enable and write data from registers, one
cycle ahead of the RAM. In the bank the lanes are spread wide, and the
multiplexer of the header halves in front of the RAM missed 90 MHz after
routing.

The write data register is fed by a tree of 2:1 LUTs and slice multiplexers
(PFUMX, L6MUX21) in synthesis. Halves 0 to 7 of both contexts form a 16:1 tree
indexed by the context and the half count, the code frequency word, the bank
copy halves and the period word an 8:1 tree, and one more LUT picks between
the two, 13 LUTs a bit. Yosys leaves the slice multiplexers unused under
``-nowidelut`` and had built the same select from about 15 LUTs a bit. The
replica reader picks the tap and sign flag of its turn through a tree of the
same kind. Simulation uses the plain selects, and ``make lane-equiv`` proves
the two forms equal (lane area run record, third pass).

The write enable register and the engine's busy flag, which enables the
writes of the sum RAMs, have an initial value of zero beside their reset, as
every flip-flop of the FPGA has after configuration. A simulation that starts
them at random values would otherwise write one word at the first clock edge,
before the asynchronous reset acts, and neither a table entry nor word 7 of a
bank is written again. For the same reason the simulation checks of the lane
are idle while the reset is asserted.

The header of an epoch (words 0 to 9) is captured at its first sample and
written when the port is free, its frequency words straight from the words in
use, which hold until the next epoch start. The sums and the period flag follow
once the engine has added the closing segment. Port B runs one job at a time, headers
first, then bank copies, then reads for the collector. A bank copy reads the
distributed RAM only in cycles in which the engine is idle.

The header of epoch ``k + 2`` goes into the buffer of dump ``k``, so the
collector must read dump ``k`` before the context ends epoch ``k + 1``.

Starting, stopping and commits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A STOP clears the context at once, and a dump whose epoch had already ended is
still delivered. The STOP also clears the frequency words in use, so a stopped
context holds its phases. CARRIER_PHASE and CODE_PHASE act only on a stopped
context. The lane reads the word back from the settings RAM in the context's
generator turn, when the generator has no word for it, and writes it into the
context's phase pair in the next cycle, where the context is served. A phase
reaches the context within 10 samples of its command. A phase write to a
running context is ignored, and so is one that would land after its context
has started.

A START command arms a stopped context, armed or not, with its tag. At the
sample with the start tag the context starts from the phases it holds, and the
pending frequency words move into use. A START to a running context is
ignored, so a running channel is always stopped before it starts again, and
its phases must be written after that STOP. The new run takes the bank that
does not hold the last dump, so that dump can still be collected, and segments
of the old run that were still on their way to this bank are dropped. Pending
commits are cleared by the start.

The replica settings (taps, alternating-sign flags, band) come out of reset as
taps ``0x0A243210``, flags ``0x60`` and band 0. The band acts at once, also
while the context runs, and the band in a dump is the band at the end of the
epoch. Taps and flags reach the codes as described under replica codes.

Context 1 is served one cycle after context 0, while the lane registers a
command for either context in the same cycle. Without care, a command for
context 1 that reaches the lane in context 0's slot would already act in
context 1's slot of the same sample. The lane therefore applies a STOP and the
CARRIER_FREQ and CODE_FREQ words of context 1 one cycle after its command
register, from a flag per command and one 32-bit data register. This holds for
every context 1 command, whichever slot it arrives in, since context 1's next
slot is always at least one cycle after the delayed write. A START or a phase
write for context 1 that follows such a STOP in the next cycle sees the context
as stopped already. A START itself is not delayed, because its match is
prepared two cycles ahead.

A commit is checked against the epoch register of its context when it reaches
the lane. One register per context holds whether a pending commit applies at
the next epoch start together with the generator's flag for the last chip of
the epoch, both from their next values, so the apply is one AND after the chip
step. It is late when its target minus the current epoch is 0 or at least
128, and then waits for the next epoch start. The pending words move at the
first epoch start at or after the target, and a move after the target sets the
late flag of that epoch and counts in ``late_count``. The check of the target is
registered, so a commit for context 0 is on time only if it is on ``lc_*`` at
least two cycles before the ``sample_en`` of the first sample of its target
epoch. For context 1, whose slot comes a cycle later, one cycle before is
enough. Otherwise the commit takes effect one epoch later with the late flag.
A commit for context 0 in the cycle just before that ``sample_en`` therefore
counts as if it had arrived after the sample, which is how the bank testbench
gives it to the lanes model. The k+2 rule leaves about a millisecond, so none
of this happens in normal operation.

A commit is written at once, because its apply is registered and cannot act in
the next slot anyway. One that arrives in the cycle before its context's slot
(context 0's slot for context 1, context 1's slot of the sample before for
context 0) is checked against the epoch before its context ends it in that
slot. For example, a commit for epoch 8 that arrives in the cycle before the
slot where epoch 8 begins is checked against epoch 7 and passes. After the end
the epoch register reads 8, the target is behind it, and the words move at the
start of epoch 9 with the late flag, which is what a check against epoch 8
gives. The two checks differ only for a target exactly 127 epochs ahead. An
apply in that slot belongs to the commit before, and a flag per context keeps
it from clearing the new one. A start of context 1 in the slot after such a
commit still clears it, while the model keeps it. This case is open and not in
the bench.

The LFSRs step when the generator moves to a chip that carries a code chip, that
is every chip without interleave and every even-parity chip with it, and the
chip bit is taken from the new states. Chip 0 after a start comes from the
initial states. The chips-left counter is loaded with the epoch length and the
epoch ends at the chip step where it reads 1, so an epoch length of 0 stands for
65,536 chips.

Dump collector
--------------

Each lane reports, once per sample, which of its contexts ended an epoch on
that sample (a two-bit close mark, both contexts in the same cycle) and later
that a dump is complete in its buffer (a done mark). The collector gives every
sample with at least one end a group number. It serves the oldest group first
and, within it, the lowest channel, and it waits for that dump's done mark
before reading it. This gives the order of the formats section: epoch end order,
ties by rising channel.

The choice runs over three registers (the candidates of the head group, then
the lowest candidate found with a carry chain and whether its copy is done,
then the read), because a plain 48-way priority chain ran at 54 MHz. A close
event or a change of head group holds the decision for three cycles, so the
pipeline never acts on a state it has not seen.

To read a dump the collector sends the channel through a root and a branch
register to its lane. The lane reads 39 words from its buffer (tag, period and band, info,
the 28 sum halves, then phases and words) in consecutive cycles and puts them on
a chain that runs from lane 0 through every lane to lane 23 and into the
collector.
Only one lane drives the chain at a time, and each lane adds one register.

Every link between the lanes and the collector has a register at both ends and
one more near its branch, because the placer spreads the 24 lanes over the whole
die. The close and done marks pass a register per branch, and since every mark
is delayed alike, the order of ends and copies is kept. The chain has one more
register where it enters the next branch and one in front of the collector. The
late and overrun pulses are counted per branch into a register, and the four
branch counts are added in the next cycle.

The collector builds the 21 record words as the halves arrive, one word per
cycle at most, and queues them in a 32-word FIFO in front of a registered
output. It starts a read only when the FIFO has room for a whole record. The tag
is extended past-only as the first half arrives: with the count ``N`` registered
a cycle before, the result is ``{N[47:16], t}`` when ``t <= N[15:0]`` and
``{N[47:16] - 1, t}`` otherwise.

Collection time
~~~~~~~~~~~~~~~

A read costs four cycles to reach the lane, one to start, one for the address
register, 39 reads, one cycle of RAM latency, 24 - i lane registers for lane i
and four link registers on the chain and one cycle into the FIFO, at most 75
cycles for lane 0, and the collector issues the next read when the last half is
in and the choice has settled, at most four cycles later. Before the first read
the lanes write two headers (10 cycles each) and copy two banks (about 50 cycles
each, sharing the RAM with the engine), and the done mark takes one cycle
through its branch register. All 48 dumps on one sample, two in each lane,
therefore leave within

``2 × (10 + 50) + 1 + 2 × Σ (79 - i) for i = 0 … 23 = 3,361 cycles``,

which is 42 µs at 80 MHz or 1,681 samples. That is well inside 1 ms and inside
the 24,000 samples of past-only extension, as long as the loop engine keeps
``dump_ready`` high, which its 48-dump input buffer does. The FIFO empties at a
word per cycle, faster than the 74 cycles a record takes to arrive, so it never
holds up a read. In the bank testbench (``make tb-corr``) three groups of 48
dumps on one sample each left in 3,071 cycles, against the bench's limit of
3,876 cycles kept from an earlier derivation.

The collection time also sets the shortest epoch: all dumps must be read before
any context ends its next epoch, so epochs must last at least 3,361 cycles
(1,681 samples). We state the limit as 4,096 samples.

A simulation check in the collector (``ifndef SYNTHESIS``) reports a dump that
waits more than 24,000 samples after its epoch ended and a context that ends an
epoch while its previous dump is still unread. It is idle while the reset is
asserted.

Limits
------

====================================== =============================================
Limit                                   Value
====================================== =============================================
code frequency word                     67,108,864 (2^26) to 477,218,588 (2^32 / 9)
epoch length                            4,096 to 41,000 samples
start tag                               64 to 32,767 samples ahead (issuer's check)
commit                                  on ``lc_*`` 2 cycles before its target starts
phase write                             to a stopped context, 10 samples before its
                                        start sample
dump read                               within 24,000 samples, before the next end
====================================== =============================================

Resources
---------

The figures come from the lane area run record, whose third pass gives the
present lane. Synthesis is Yosys
``synth_ecp5 -nowidelut`` of the lane alone, packed COMB cells are nextpnr
``--pack-only`` of that netlist, and placement is ``make lane-ooc`` (nextpnr out
of context on grade 8 at 120 MHz) with the lane's share of the tree, whose
registers (about 220) are counted in the placed column.

======================== ============ ============ ==============================
Per lane                 Synthesis    Placed       Note
======================== ============ ============ ==============================
LUT4                     1,083
CCU2C                    98                        196 LUT4 equivalents, two
                                                   chains
PFUMX, L6MUX21           116, 79                   slice multiplexers, no cell
                                                   of their own
TRELLIS_DPR16X4          37                        sums 28, history ring 2,
                                                   generator state 7
COMB cells               1,511        1,508        LUT4, carry, RAM, feed-through
Write slices                          37           one per DPR16X4
Flip-flops               1,432        1,651
DP16KD                   2            2            table and dump buffers,
                                                   settings
MULT18X18D               2            2            ``x × C`` and ``x × D``
Fmax (MHz), seeds 1-3                 127.2,       placed at 120 MHz
                                      133.0, 133.0
======================== ============ ============ ==============================

Against the first lane with block RAM settings (2,346 packed cells, 1,482
flip-flops), the adders with folded selects and clears, the single history
ring, the phases written into stopped contexts, the shared carry chains and the
slice multiplexer trees save 835 cells and 50 flip-flops, with the 37
flip-flops of the context 1 command delay and the commit flags included.
The largest remaining item is still the write data of port B, about 210 LUTs
as a tree. The pending frequency words (64 bits per context) stay in
registers. The lane is still above the plan's 850 LUTs, and 24 lanes need
about 36,300 COMB cells against the plan's 20,400 LUTs.

With this lane the whole bank synthesizes to 27,518 LUT4, 2,445 CCU2C, 2,784
PFUMX, 1,896 L6MUX21 and 906 DPR16X4 with 36,670 flip-flops, 48 DP16KD and 48
MULT18X18D, and nextpnr packs it out of context into 38,094 COMB cells (45% of
the device), against 42,283 with the lane before the third area pass. The
first lane with block RAM settings gave 56,921 cells (68%). The bank has not
been placed with this lane, so its frequency is open. The bank run record and
the lane area record give the figures.
