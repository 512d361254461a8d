=======================
Cluj-CORR specification
=======================

Cluj-CORR is the pilot-data correlator of a dual-band GNSS/INS receiver. It
takes four 4-bit complex sample streams from the RF front end, correlates them
against 96 tracking channels, and reduces the correlations to coherent sums
and decoded navigation symbols that leave the block on a 128-bit result
stream. The navigation processor programs the channels and reads status
through a 32-bit AHB-Lite slave.

The block is built in ASAP7 for 1,227.6 MHz at the SS corner (0.63 V, 100 C)
as eight copies of one hardened lane partition, ``corr_lane``, under one top
level, ``corr_top``, which holds the 15 SRAMs. The port-level behaviour is
specified in the interface document, and what the chip integrator receives is
in the integration notes.


Data flow
=========

.. code-block:: text

   smp_data, smp_rate (smp_clk)
        |
   input register -> 16-entry FIFO (33 bits, Gray pointers) -> router
                                                                 |  sample, rate, skip, start, sync
                      +------------------------------------------+  (one turn in 12 core cycles)
                      v
   corr_lane 0..7:  sample selector -> carrier wipe-off -> TAPS correlators per slot
                    code NCO (Gold registers or memory-code chips)      |
                           ^                                            | dump words
                           | code chips                                 v
   memory-code streamer <--+                   dump collector: secondary wipe, aiding rotation
   (4 code SRAMs)                                 |                         |
                                                  | pilot taps              | data prompt
                                                  v                         v
                                          coherent-sum SRAMs      two 16-bit holds a channel
                                                  ^                         |
                                                  |  joined prompt          v
                                                  +---- join <------ Viterbi decoder
                                                  |                  (metric and survivor SRAMs)
                                                  v
                                            result stream (res_data, res_valid, res_ready)

The front end delivers one sample on every ``smp_clk`` cycle, at 102.3 Msps in
mode H and 51.15 Msps in mode L, each sample tagged with the rate at which it
was taken (``smp_rate``). The top writes the sample and its tag into an
asynchronous FIFO, and the router in the core clock domain pops one sample per
wheel turn and broadcasts it to the eight lanes. The core clock is 1,227.6 MHz
in mode H and 613.8 MHz in mode L, so a wheel turn is 12 core cycles in both
modes and a lane serves its 12 channel slots once per sample. Channel c is
slot c mod 12 of lane c div 12.

In its slot cycle each slot picks its stream from the sample, removes the
carrier, and multiplies the result by its code and subcarrier replica at
``TAPS`` code offsets. The block is built with four taps: pilot early, prompt
and late, and the data prompt. At each primary-code epoch the slot's
accumulators are copied to its dump registers and cleared, and the lane sends
the dump words to the top one tap at a time.

The dump collector wipes the pilot taps with the pilot secondary-code chip,
rotates every tap by the channel's aiding phase, and adds the pilot taps into
one of two coherent-sum buffers in SRAM. The data prompt is wiped by the data
secondary-code chip, turned onto the pilot's phase and collected into a soft
symbol. The Viterbi decoder decodes the symbols in pairs and returns a sign
for each, and the collector uses the signs to add the data prompt into the
pilot prompt sum. A closed buffer is read out as result words, together with
decoded bits, secondary-code sync results and events.

The E1 codes are memory codes, which the top streams to the lanes from four
code SRAMs in 16-chip segments. The E5a and E5b codes are truncated Gold
codes, which each slot generates itself.


Signal facts
============

The code lengths, chip rates and symbol rates below are those of the Galileo
signal-in-space design reference (chapter 1, navigation signals, and chapter
3, spreading code lengths). A channel tracks one signal, and its data and
pilot components are correlated together in the same slot.

.. list-table::
   :header-rows: 1

   * - Signal
     - Chip rate (Mcps)
     - Primary code (chips)
     - Epoch
     - Code type
     - Data secondary (chips)
     - Pilot secondary (chips)
     - Symbol rate (sps)
   * - E1 (L1F)
     - 1.023
     - 4,092
     - 4 ms
     - memory code
     - none
     - 25
     - 250
   * - E5a
     - 10.23
     - 10,230
     - 1 ms
     - truncated Gold
     - 20
     - 100
     - 50
   * - E5b
     - 10.23
     - 10,230
     - 1 ms
     - truncated Gold
     - 4
     - 100
     - 250

A symbol therefore spans one E1 epoch, 20 E5a epochs or 4 E5b epochs. The
secondary codes are the same for every satellite (the Galileo signal-in-space
design reference, chapter 3, tiered codes), so they are held in programmed
registers of the collector. The E1 composite subcarrier is tracked as BOC(1,1)
(the Cluj-CORR requirements, introduction), and the E1 data and pilot
components are combined as CASM sends them, data minus pilot (the Galileo
signal-in-space design reference, chapter 2, L1 multiplexing).

The navigation data are convolutionally encoded at rate 1/2 and block
interleaved (the Galileo signal-in-space design reference, chapter 4, page
format). The decoder works on the symbols in the order in which they are
received and does not undo the interleaver, because deinterleaving 96 channels
would need about 190 kbit of storage that the memory list does not provide.
For a broadcast with the interleaver in use, a per-channel bit makes the
collector use the symbol's own hard decision as its sign in place of the
decoder's.


Lane partition
==============

A lane serves 12 channel slots in a fixed cycle, one slot per core cycle, and
keeps all per-slot state in flops.

The number of taps per slot is the parameter ``TAPS``, set for the whole block
in ``corr_config_pkg``. The requirements plan six taps and accept four to
eight, with the sum SRAMs scaled to match and the throughput unchanged (the
Cluj-CORR requirements, item 2). The block is built with four, the count
nearest the planned lane size after the first synthesis, because the taps
dominate the lane's area. Every rule below is given for any ``TAPS``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - Sample selector
     - Registers the broadcast sample and picks the slot's stream
   * - Carrier NCO and wipe-off
     - 32-bit phase per slot, 3-bit sine and cosine, complex multiply of the
       4-bit sample
   * - Code NCO
     - 32-bit fractional chip phase per slot, chip counter against the
       programmed length, and chip windows (previous, current and next pilot
       chip, current and next data chip)
   * - Gold generator
     - Three 14-stage registers per slot: register 1 shared, register 2 for
       data and register 2 for pilot, each with programmed taps and start
       state
   * - Chip buffer
     - Two 32-bit segment buffers per slot for memory-code chips, refilled
       through code requests to the top
   * - Subcarrier replica
     - BOC(1,1) sign for E1 slots, off for E5 slots
   * - Correlators
     - ``TAPS`` complex accumulators of 26 bits per slot
   * - Dump bank and engine
     - Dump registers per slot, drained to the top one tap per transfer
   * - Configuration port
     - Slot register writes and reads, one outstanding
   * - Clock mux and reset synchroniser
     - The lane's own glitch-free mux and its core reset synchroniser

Slot algorithm
--------------

The slot algorithm is bit-exact against the reference model
(``model/slot.py``). In each turn in which it is running, a slot takes n
steps, where n is 1 for a sample taken at 102.3 Msps, 2 for a sample taken at
51.15 Msps and ``sample_skip`` on a skip turn.

#. Unless the turn is a skip turn, take the slot's stream s from the sample
   (in-phase sample si in bits 8s+3 to 8s, quadrature sample sq in bits 8s+7
   to 8s+4, both two's complement) and wipe off the carrier with the phase
   from before this turn's step. With k = carrier phase[31:29], cos = (3, 1,
   -1, -3, -3, -1, 1, 3)[k] and sin = (1, 3, 3, 1, -1, -3, -3, -1)[k], the
   baseband is I = si cos + sq sin and Q = sq cos - si sin.
#. Add the baseband to every tap's accumulator, negated where the tap's
   replica is -1 (see below). The accumulators wrap at 26 bits.
#. Advance the carrier phase by (n x ``CARR_FREQ``) mod 2^32 and the code
   phase by (n x ``CODE_FREQ``) mod 2^32, both modulo 2^32. A carry out of the
   code phase advances one chip.
#. On a chip advance, shift the chip windows and put the chip at the fetch
   index f in as the next chip. Then f becomes 0 if f + 1 equals ``CODE_LEN``
   and f + 1 otherwise, and the Gold registers are reloaded from their start
   states if f is now 0 and shifted once otherwise.
#. The turn is an epoch when the new f is 2, which is the chip advance that
   takes the current chip from ``CODE_LEN`` - 1 to 0. At an epoch the slot
   copies its accumulators and epoch count to its dump registers (or, if those
   still hold the previous dump, loses the new one and counts it), clears the
   accumulators, increments the epoch count modulo 256, loads ``CARR_FREQ``
   and ``CODE_FREQ`` from their shadows, and stops if a stop is pending.

The code increment must stay below 2^29, an eighth of a chip a step, and a
turn has at most eight steps, so a turn advances at most one chip and no epoch
is passed over. A skip turn accumulates nothing but moves the chips, detects
its epoch and dumps like any other turn.

The baseband is at most 32 in magnitude (si = sq = -8 at k = 0 gives I = -32),
so a full-scale matched 4 ms epoch of 409,200 samples reaches at most
13,094,400. That is more than the 8,388,607 of 24 signed bits and well inside
the 33,554,431 of the 26-bit accumulators.

Gold generator
~~~~~~~~~~~~~~

Each of the three registers has 14 stages, bit k holding stage k + 1. A shift
moves every stage up by one and enters the parity of the state and its taps
into stage 1, and the output is stage 14 (bit 13). The data chip is the output
of register 1 xor that of the data register 2, and the pilot chip is register
1 xor the pilot register 2, as in the Gold code generation of the Galileo
signal-in-space design reference (chapter 3, spreading codes). Chip i of the
code is the output after i shifts from the start states, and the code repeats
after ``CODE_LEN`` chips, which truncates the Gold sequence to the primary
code length. The registers hold the state for chip f.

Memory codes
~~~~~~~~~~~~

A memory-code slot takes its chips from a buffer of two 32-bit halves, each
holding one 16-chip segment as ``code_rsp_chips`` delivers it (data chip 16 g
+ j in bit j and pilot chip 16 g + j in bit 16 + j for segment g). A ``CTRL``
write with ``arm`` set requests segments 0 and 1, in that order, when the
slot's source after the write is 1, for the written satellite of a stopped
slot or the live one of a running slot. The arm discards the buffer, and a
request takes the satellite that the slot holds when it is sent, so a
memory-code slot is armed only while it is stopped, and both responses must
arrive before the sync turn and before the next ``CTRL`` write. At start the
halves hold segments 0 and 1 and the fetch half is 0. A fetch reads bit f mod
16 of the fetch half. When the new f is a multiple of 16 (0 included), the
fetch half toggles and the half just left is refilled with segment f/16 + 1,
or segment 0 if 16 (f/16 + 1) is at least ``CODE_LEN``.

A segment lasts 1,600 samples at 1.023 Mcps and 102.3 Msps, so a request has
more than 19,000 core cycles to be answered. A chip taken from a half whose
segment has not arrived sets ``underrun`` in the slot's ``STATUS``, and the
chips read are undefined.

Pending requests leave the lane lowest slot first, one at a time, and a slot's
own requests leave in order.

Chip windows and taps
~~~~~~~~~~~~~~~~~~~~~

The pilot window holds the previous, current and next chips and the data
window the current and next chips. At start they hold pilot chips (0, 0, 1)
and data chips (0, 1), so the previous pilot chip before the first chip 0
reads chip 0.

With C = (``TAPS`` - 2) div 2, pilot tap t (0 to ``TAPS`` - 2) sits at an
offset of (C - t) x ``SPACING`` in 1/256 chip, and tap ``TAPS`` - 1 is the
data prompt at offset 0. With four taps the pilot taps are early (+d), prompt
and late (-d), and with six they are very early (+2d), early (+d), prompt,
late (-d) and very late (-2d). For each pilot tap, with p = code phase[31:24]
+ (C - t) x ``SPACING`` as a signed value, the chip is the previous one if p <
0, the next one if p >= 256 and the current one otherwise, and the replica
sign is that chip xor (``boc`` and bit 7 of p). The data prompt uses the
current data chip xor (``boc`` and code phase[31]). BOC(1,1) is +1 in the
first half of a chip and -1 in the second (the Galileo signal-in-space design
reference, chapter 2, L1 modulations). A chip bit of 1 and a sign of 1 both
mean -1. A tap is within one chip of the prompt while C x ``SPACING`` is below
256. Larger values are computed by the same rule.

Start, stop and load points
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The settings and phases are the slot's live registers, with no separate copy.
While the slot is stopped, a write goes straight into the live register. While
it runs, a write to a setting or a phase is ignored and the register reads its
live value, so ``CARR_PHASE`` and ``CODE_PHASE`` then read the phases that the
slot has reached. The two frequencies differ, because a tracking loop must
change them while the slot runs: their writes always go to shadow registers,
which read back the value written and are loaded into the slot at start and at
each epoch.

On a turn with ``sample_sync`` every armed slot starts. It loads the
frequencies from their shadows, sets the fetch index to 2 and the epoch count
to 0, loads the chip windows and Gold registers from its settings, clears the
accumulators, and clears the lost count and ``underrun``. The phases start
from ``CARR_PHASE`` and ``CODE_PHASE``. The sample of that turn is the first
one accumulated. A slot that is neither armed on a sync turn nor running is
left untouched. A ``CTRL`` write with ``arm`` clear disarms the slot and stops
a running slot after its next epoch's dump. A running slot that is armed again
restarts on the next sync turn with its live phases and settings, because
writes to them were ignored while it ran.

The load points lie in the slot's own pipeline. Let t be the cycle in which
``sample_start`` is high at the lane port. Slot s starts at the end of cycle t
+ 1 + s and takes its epoch loads, its write-back and its stop at the end of
cycle t + 5 + s. A write presented on ``cfg_valid`` in cycle c lands at the
end of cycle c + 1, and the running flag of that cycle decides whether a
setting write is taken. A read presented in cycle c returns the registers as
they stand in cycle c + 2. An access to slot s presented in cycles t + 5 + s
to t' - 1 + s, where t' is the start of the next turn, falls between the two
turns, and this is what the reference model means by a write or read between
two turns. With turns 12 cycles apart the window is 7 cycles long and moves
with s. A write in it reaches the next start and misses the epoch loads of the
turn at t, and a read in it returns the slot's state after the turn at t.

Slot wheel and lane pipeline
----------------------------

The lane keeps each slot's live state in flops, as a register file of twelve
entries written through clock gates (``corr_clock_gate``) that are enabled by
that slot's load, write-back, epoch or register write, so an idle slot's flops
do not toggle. A rotating shift ring was not used, because every state flop
would then toggle in every cycle. Reads pass a two-stage 12 to 1 multiplexer,
six even and six odd slots in the first stage and the pair in the second. Its
one-hot selects are registered in the multiplexer, one copy for every 32 bits
(``corr_lane_select_register``, kept as its own module in synthesis so that
the copies are not merged), so no select drives more than 64 multiplexer
inputs.

A turn starts when ``sample_start`` reaches the lane, and the wheel then loads
one slot per cycle, slot 0 first, so the twelve slots are in the pipeline one
behind the other.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Stage
     - Cycle
     - Work
   * - Input
     - t + 1
     - Lane input registers
   * - Products
     - t + 2
     - I and Q of all four streams for carrier indices 0 to 3, formed once
       and held for the turn (the first wipe-off stage)
   * - L
     - t + 1 + s
     - Start decision and loads of slot s, state read selects
   * - S0
     - t + 2 + s
     - First state read stage, accumulator read selects. The stream and
       carrier index select the slot's product (indices 4 to 7 are the
       negated 0 to 3)
   * - S1
     - t + 3 + s
     - Second state read stage, first accumulator read stage. NCO
       increments, Gold steps, windows and tap signs
   * - S2
     - t + 4 + s
     - Phase adds, second accumulator read stage and add
   * - S3
     - t + 5 + s
     - Carry, chip advance, epoch, write-back, dump copy and segment request

The NCO increment (up to four shifted copies of the frequency) and the 32-bit
phase add lie in separate stages, and the 26-bit accumulator add follows only
the second read stage and the start clear. At a start, S1 needs the Gold
registers three shifts past their start states, and the three feedback bits
are formed side by side as parities of the start state, so the path holds one
parity tree rather than three chained ones. The configuration read takes three
stages after the input registers: a one-hot select for each slot and register
(132 of them, none driving more than 32 bits), an AND-OR over each group of
four slots, and the OR of the three groups into ``cfg_rdata``. The last slot
of a turn writes back in cycle t + 16, so a turn occupies the lane for 17
cycles and the next turn, 12 cycles later, overlaps it without meeting the
same slot.

Dump engine
-----------

Slots enter a queue in the order of their epochs (turn order, then slot
order). The engine takes the head slot and sends its taps 0 to ``TAPS`` - 1,
one word per ``dump_valid`` pulse, and sends the next word only after
``dump_accept``, so one word is outstanding at a time. The slot's dump
registers are free once its last tap is in the output register. From an epoch
in cycle t + 5 + s, the first word of an idle engine leaves the lane with
``dump_valid`` in cycle t + 9 + s. The engine reads a word in two stages, each
half of the slots into its own register and then the two halves into the
output register, through one-hot selects, one for each slot and tap, that
shift by one at each word.

A word takes two cycles through the staging flops to the collector, is taken
at once when the collector is free, and its accept takes two more cycles back
to the lane's input register, so an uncontended lane sends a word about every
7 cycles. Twelve slots of four taps, all at one epoch, drain in about 340
cycles, or 28 turns, far inside the 102,300 turns of the shortest (1 ms)
epoch.

A slot whose dump registers are still full at its next epoch loses that dump.
The older dump is kept and sent, the lost count in ``STATUS`` increases, and
the epoch count advances either way, so the receiver sees the gap in
``dump_epoch``.


Top level
=========

The top level moves the samples into the lanes, streams the memory codes to
them, collects and decodes their dumps, and sends the results. It holds all 15
SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - Sample crossing
     - Input register on ``smp_clk``, 16-entry asynchronous FIFO of 33-bit
       words (sample and rate tag) with Gray-coded pointers into the core
       clock
   * - Router
     - Pops one sample per wheel turn and broadcasts it with
       ``sample_start`` to the eight lanes, issues skip turns and the sync
       turn
   * - Memory-code streamer
     - Arbitrates the lanes' code requests and reads the four code SRAMs
   * - Dump collector
     - Takes dump words from the eight lanes, wipes and rotates them, and
       accumulates the pilot taps into the coherent-sum SRAMs
   * - Aiding rotator
     - Per-channel inertial Doppler phase, scaled by the band's carrier ratio
       and applied to every dump before it is summed
   * - Data-prompt join
     - Two soft-symbol holds per channel, the symbol pair to the decoder, and
       the join of the data prompt into the pilot prompt sum
   * - Viterbi decoder
     - K = 7, rate 1/2, 64 states, for all 96 channels, with path-metric and
       survivor SRAMs
   * - Secondary-code sync
     - Up to 104 phase hypotheses (25 used for E1, 100 for E5) for up to 16
       channels in acquisition
   * - AHB slave and bridge
     - AHB-Lite on ``hclk``, one request and acknowledge bridge into the core
       clock, and the register bus inside the core domain
   * - Result stream
     - Arbitrates the 128-bit result words of the collector, the decoder,
       the sync unit and the event source onto ``res_*``
   * - Mode controller and clock mux
     - Runs the H and L switch, drives ``clk_sel`` to the nine muxes, and
       holds the transfers across the switch

Sample crossing and router
--------------------------

The sample input register takes ``smp_data`` and ``smp_rate`` on every
``smp_clk`` edge and writes them as one 33-bit word into a 16-entry
asynchronous FIFO. The pointers cross in Gray code through two-flop
synchronisers. A sample that finds the FIFO full, or that arrives while the
core is in reset, is dropped and counted in a 16-bit count that crosses to the
core in Gray code (``DROPPED``). An overflow drop is also reported as an event
word.

The router is idle while ``run`` is 0 and empties the FIFO meanwhile. When
``run`` is set, and again after each ``smp_rst_n`` or ``core_rst_n``, it waits
until the FIFO holds ``START_LEVEL`` samples and then starts a turn at most
every 12 core cycles, popping one sample for each. The turn is sent to the
lanes as a ``sample_start`` pulse with the sample, its rate tag and a skip
count of 0.

A skip turn is issued in two cases:

* At the first turn after a mode switch, the router discards the samples that
  arrived since the last turn before the halt, at most four. No skip turn is
  issued when none arrived.
* When a turn is due and the FIFO level is above ``SKIP_LEVEL``, the router
  discards level + 1 - ``START_LEVEL`` samples, limited to one to four and to
  the level. A ``SKIP_LEVEL`` of 16 or more turns these skips off, and
  ``SKIP_LEVEL`` must exceed ``START_LEVEL``.

The discarded samples are popped one per cycle, and their steps are summed (1
for a 102.3 Msps sample, 2 for a 51.15 Msps sample). The skip turn carries
that sum in ``sample_skip`` (1 to 8) and a zero sample, and an event word
reports the turn number, the samples discarded and the steps skipped.

The sync turn starts the armed slots of all lanes together. A write of
``SYNC_TURN`` arms it for the normal turn whose number equals the written
value, which must be at least two turns ahead of ``TURN_COUNT``. If that turn
is a skip turn, the sync moves to the next normal turn, because a slot must
accumulate the sample of its first turn. Turns are numbered from 0 after a
core reset, skip turns included.

Memory-code streamer
--------------------

Each lane has at most one code request outstanding. The streamer holds one
pending request for each lane and grants them round-robin, one per cycle,
starting after the lane granted last. A granted request reads the row that
holds the segment, in macro ``sat[3:2]`` at row ``sat[1:0]`` x 64 +
``segment[7:2]``, and sends the segment's 16 data chips (row bits 16 q + 15 to
16 q, with q = ``segment[1:0]``) and 16 pilot chips (the same bits plus 64). A
request is captured at the centre as it leaves its staging flop and enters the
pending registers one cycle later, the arbiter registers the granted lane's
request, with its row address once for each macro pair, and the next cycle
loads the enable, write and address registers of each macro from these
registers. Without contention the response register is therefore
loaded six cycles after the request leaves its staging flop, and the lane sees
it one staging cycle later. With all eight lanes asking at once, the last is
served seven cycles after the first, unless a code load is running.

The code SRAMs are loaded through the register bus. A write of
``MEMCODE_DATA3`` starts a read, merge and write of the row half named by
``MEMCODE_ROW``. The load waits until no segment read is in flight and blocks
grants while it runs, so a load never meets a read in the same cycle. The
register access is acknowledged after the macro write. A row that is being
loaded while a slot streams it gives that slot either the old or the new
chips, so load a satellite's code before you arm its slots.

Dump collector and aiding rotator
---------------------------------

One pipeline serves all 96 channels, so the rotator, the sine table and the
state read exist once. Each lane's dump word is first loaded from its staging
flop into the lane's capture register, with no logic in front of the data,
which gives the wire from the staging flops under the lanes a cycle of its
own. From there every operation passes the same four pipeline registers, from
stage one to the add stage, one cycle each, and a data prompt passes two more
for its hold. Nothing stalls after selection.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Stage
     - Work
   * - Capture
     - Loads each lane's word into its capture register, and registers the
       round-robin grant over the eight lanes as a one-hot vector. In the
       same cycle a pending channel register access, else a join, else a
       readout is decided and loaded into the operation register with its
       one-hot channel select
   * - Selection
     - Picks the decided operation, or else the granted lane. Reads the
       channel's control bits, epoch position and aiding phase, passes the
       granted lane's word through a one-hot AND-OR and loads stage one. The
       lane's accept pulse leaves in the next cycle
   * - One
     - Works out the epoch position on tap 0, looks up sine and cosine as
       radix-4 digits, forms the nine digit rows of each rotation sum and
       reduces them to six words, picks the sum row, reads the aiding rate,
       the holds and the decision signs, and answers a channel register
       access
   * - Two
     - Writes the new epoch position or the register value into the
       channel's state, issues the sum read, reduces the rotation words to two
       and adds their low 13 bits, looks up the secondary chips, joins the
       holds, and reduces the aiding terms to a sum and a carry word
   * - Three
     - Adds the high bits of the rotation, inverts a wiped pilot tap, shifts
       the join, adds the low 20 bits of the aiding sum and captures each
       bank's read data, as 0 for the first tap of a pilot sum
   * - Add
     - Adds into the sum with one parallel-prefix adder for each bank, whose
       output drives that bank's SRAM write data directly, shifts and limits
       the data prompt for its hold, adds the high bits of the aiding sum, and sends prompts
       and result words
   * - Write-back
     - Writes the aiding phase into the channel's state and adds the data
       prompt into its hold
   * - Limit
     - Limits the hold to 16 bits, loads it into the hold write bus of the
       channel's group and sends the symbol pair. The hold is written into the
       channel's state in the next cycle

A join, readout or register access is decided one cycle before selection reads
its state, so that the channel compares and the forming of its select are not
in the cycle of the read tree. It is not decided while an operation of the
same channel is in the operation register, in the grant or in stages one to
three, because that operation would still be in stages one to four (the add
stage) at the read. Nor is it decided while stage one's operation will write
the sum bank that it reads. A lane's words wait while a join, readout or
register access of one of the lane's channels is in stages one to four. A
lane's own words are at least six cycles apart. So each operation sees all
earlier state writes of its channel. The stages after the add serve only the
holds and the aiding phase. An operation of the same channel can be selected
while the phase is in write-back, so selection then takes the phase from the
write-back register. The holds need no such path, because a join is taken only
after the hold write has set its flag, and the channel's next data prompt
comes ``TAPS`` words of its lane later. A lane word whose sum bank is written
by the add stage in the cycle that it would read waits one cycle in its
capture register. The grant is registered before selection knows the lane's
hazards, so a granted lane whose word cannot be taken keeps the grant and the
other lanes wait, for at most five cycles behind a join, readout or register
access (one in the operation register and four in stages one to four) and one
behind a bank write. A bank reads in stage two and writes in the add stage, so
it completes one read, add and write every two cycles at its busiest. The add
stage keeps its captured sum, its term and its carry-in flop once for each
bank, so that each copy can be placed beside its SRAM and its adder starts
from flops alone. The sum adders and the rotation's high adders are
Kogge-Stone adders (``corr_prefix_adder``). Synthesis maps them again against
the clock period, so their depth after mapping is set by its delay target as
well as by the RTL.

Each channel keeps 142 bits of state in eight groups: the band, hard,
acquisition and found bits (5), the pilot chip (7), the epoch position (16),
the aiding phase (24) and rate (24), the two holds (64) and the decision signs
(2). Every group is one clock-gated entry whose flops take their input
straight from a write bus shared by all 96 channels, so no flop has a hold
multiplexer. Each read is an AND-OR tree driven by a one-hot channel select.
The select of the first read is formed from registers only, the operation
register's one-hot select or the registered grant with the granted lane's
slot, and drives that read directly. It is then registered and moves down the
pipeline with the operation, so it also picks the channel for the stage-two
writes. A granted lane's channel is read even when the lane is not taken in
that cycle, and the result is then dropped. A select bit drives 52 tree inputs
at selection, 90 in stage one and four gate enables in stage two. The hold
write bus is registered once more in eight clock-gated copies, one for each
hold of each group of 24 channels. Every group is reset, the holds to 0 as in
the model, which matters when a pair ends before its first symbol was
accumulated (after a ``STATE`` write, for example). During a reset every gate
is enabled and the write buses carry the reset values. The flops hold the
complement of each value, because the kit's flop has only an inverted output,
so the inverters sit once on each bus rather than at every flop.

The rotation recodes each table value into four radix-4 digits from -2 to 2,
so each rotation sum has eight digit rows and one row for the rounding and the
inverted rows, which carry-save adders reduce exactly. The aiding step adds
the phase times 2^16 to the power-of-two terms of rate x ratio and takes bits
39:16 of the 40-bit total, which is the same value as the formula below.

Every tap is rotated back by the channel's aiding phase. The angle is bits
23:16 of the 24-bit phase. A table of 65 entries of 128 sin(2 pi k / 256),
rounded half up, gives the sine and cosine c and s (-128 to 128) by quadrant,
and with an arithmetic shift::

   I' = (I c + Q s + 64) >> 7
   Q' = (Q c - I s + 64) >> 7

At phase 0 the rotation is exact. After the data prompt, the last tap of an
epoch, the phase advances by (rate x ratio) >> 16 modulo 2^24, where rate is
the channel's signed 24-bit ``AIDING_RATE`` in E1 carrier units of 2^-24 cycle
per epoch and ratio is 65,536 for E1, 48,940 for E5a (115/154) and 50,216 for
E5b (118/154).

A pilot tap is then negated when the pilot secondary chip of its epoch is 1,
unless the channel is in acquisition, and added into its row of the open
buffer with 32-bit wrap. The first epoch of an interval writes the row in
place of adding, so the rows need no clearing.

Epoch position
~~~~~~~~~~~~~~

Each channel keeps its position in its ``STATE`` register: the pilot chip of
its latest epoch, the epoch within the symbol, the symbol within the pair, the
pair within the interval and the interval count. Tap 0 of each dump advances
it before the epoch's taps are used, from the values of the latest epoch, as
follows.

* The symbol ends when the epoch index has reached the band's epochs per
  symbol minus 1, or when the pilot chip is the code's last chip (24 for E1,
  99 for E5) and the channel is not in acquisition.
* The pair ends when a symbol ends in the second symbol of the pair.
* The interval ends when a pair ends with the pair index at or above the
  band's pairs per interval minus 1, and the interval count then increases.

The next epoch takes the next pilot chip, the next epoch index (0 after a
symbol end), the other symbol of the pair after a symbol end, and the next
pair index (0 after an interval end). Because the comparisons use "at or
above", the reset value of ``STATE`` (every field all ones) makes the first
epoch open interval 0 in buffer A at pilot chip 0, and writing that value
restarts a channel the same way. The open buffer is bit 0 of the interval
count.

A symbol also ends at the pilot code's last chip, so once the pilot phase is
known the symbols align to the pilot code within one code period. The pilot
code spans 25 symbols, so pairs cannot align to it, and the decoder resolves
the pair phase.

Acquisition
~~~~~~~~~~~

With ``acquisition`` set in the channel's ``CTRL``, the pilot taps are not
wiped and the rotated pilot prompt I, sign-extended to 32 bits, goes to the
sync unit. The sync unit answers with the pilot chip of the channel's next
epoch. The collector stores the chip before it, sets ``found``, and the next
tap 0 advances to the reported chip and clears ``acquisition`` and ``found``.
That tap 0 still counts the channel as in acquisition, so the last-chip rule
does not end its symbol.
An answer for a channel that is not in acquisition is ignored. An answer
passes four delay registers, reads the channel's control bits from the third
and writes from the fourth, in stage two's slot, and selection takes no
operation while the answer is in any of the four. It therefore takes effect
after every operation taken into the pipeline before it arrived and before
every operation taken later.


Data-prompt join
----------------

The data prompt of each epoch is rotated by the aiding phase, shifted right by
the band's ``shift`` (taken on the unrounded rotation sum, so it equals I' >>
``shift``), limited to -65,536 to 65,535, and multiplied by j to the power
``turn``. ``turn`` is the band's quarter-turn, plus 2 when the data secondary
chip of the epoch is 1, and multiplying by j turns (I, Q) into (-Q, I). E1
uses a quarter-turn of 2 (180 degrees), because CASM sends data minus pilot,
and E5a and E5b a quarter-turn of 1 (90 degrees), because the data component
trails the tracked pilot by 90 degrees. The data secondary chip is taken at
the epoch's index within its symbol (E1 has none). The result is added into
the hold of the channel that belongs to the symbol's place in its pair, and
the sum is limited to 16 signed bits. The first epoch of a symbol starts its
hold from 0.

At the end of the second symbol of a pair, the collector sends the I parts of
both holds to the decoder as a soft symbol pair. The decoder returns one sign
for each symbol, 29 core cycles later when it is idle and at most 3,552
cycles later when all 96 channels are pending. For a channel with ``hard``
set, the signs are the signs of the holds' I parts and the join follows at
once, but the pair is still sent to the decoder. The collector then forms,
for I and for Q::

   J = ((-1)^sign0 h0 + (-1)^sign1 h1) << shift

and adds J into the pilot prompt row of the open buffer. Because the shift
back equals the shift in, a hold that did not saturate contributes the sum of
its epochs less at most one unit of 2^shift for each epoch. A full-scale E5a
symbol of 20 dumps of 2^25 fits the hold at a shift of 15, and at a shift of 0
it saturates at -32,768 or 32,767. A decision for a channel that is not
waiting for one is ignored.

Coherent intervals end on symbol-pair boundaries. After the join of the pair
that ends an interval, the buffer is closed. The readout engine takes the
lowest channel with a closed buffer and reads its ``TAPS`` - 1 rows, one
result word at a time, into the result register, without clearing them. The
next interval uses the other buffer, so a channel keeps ``TAPS`` - 1 coherent
sums in each buffer. Every word of a readout carries the count of the interval
that was closed, which is kept with the closed buffer, so a write of ``STATE``
after the close does not change it. A readout whose buffer reopens before its
last word has been read is cut off. Its remaining words are never sent, and
``OVERRUN`` counts it, whether or not it has sent a word. No readout is sent
twice.

The results are exact when each decision and each sync answer arrives before
the channel's next tap 0, each join is taken before that tap 0, and each
readout finishes before the next interval opens in the same buffer. With
``hard`` set and no other work waiting, the join is taken ten cycles after the
pair's last data prompt. A tap 0 taken before the join moves the channel into
the next interval, so the join is added to the new buffer and the old one is
never closed for readout. The outputs of one channel leave in order, and those
of different channels may interleave in any order.


Viterbi decoder
---------------

The decoder serves all 96 channels with one engine and is bit-exact against
``model/viterbi.py``. The encoder it decodes has constraint length 7 and the
generator polynomials 171 and 133 (octal). Its seven-bit register holds the
current input in bit 6 and the input six steps back in bit 0, the first symbol
of a pair is the parity of the register under 171 and the second the parity
under 133, and a symbol bit of 1 is sent as -1. The Galileo signal-in-space
design reference (chapter 4, page format) gives the FEC rate, the tail bits
and the block interleaver but not the polynomials, so these are the usual pair
for this code, and ``INVERT`` in ``VIT_CONTROL`` makes the decoder expect the
second symbol inverted, for a broadcast that inverts the 133 branch.

Each soft symbol is shifted right arithmetically by ``SHIFT`` and limited to
-3 to 3, and ``SHIFT`` should put a clean symbol at about 3. A branch costs,
for each of its two symbols, the magnitude of the quantised symbol when its
sign disagrees with the branch's symbol, so 0 to 6. Path metrics are 7 bits
wide, wrap modulo 128 and are compared by the sign bit of their 7-bit
difference. No renormalisation is needed, because every state can be reached
from the best state of six steps earlier and no metric falls, so the metrics
of one step never spread more than 36 and the candidates of one
add-compare-select never more than 42, both below 64.

A state is the last six inputs with the newest in bit 5. New state s comes
from old states 2 (s mod 32) and 2 (s mod 32) + 1 with input s div 32. The odd
predecessor survives only when its candidate is strictly smaller, and its
decision bit is then 1. The best state has the smallest new metric, the
lowest-numbered among equal ones. The decision returned for a pair is the pair
of code symbols on the branch into the best state, with ``INVERT`` applied.

Pair phase
~~~~~~~~~~

The collector pairs symbols by its own count, which may start one symbol off.
The decoder keeps a phase bit per channel. At phase 0 a trellis step uses the
pair as sent. At phase 1 it uses the previous pair's second symbol and this
pair's first, and then the decision's first sign is the second symbol of the
step and its second sign is the sign of this pair's second symbol, which the
next step decodes. After every window of 16 steps the decoder takes the growth
of the best metric since the end of the previous window, and if it exceeds
``THRESHOLD`` the phase bit toggles for the next pair. The two windows that
follow a move are not judged, although their ends still take the best metric
as the next reference. The decoder keeps the phase bits of the last two
windows for this. The rule adds no cycle to a pair, so the decision latency
given under Schedule is unchanged.

A misaligned stream fits no path of the code, so its best metric grows
steadily. On an aligned stream the metric of the path that was sent grows only
with the channel errors, and in a window without errors the best metric can
grow by no more than the lead that it had over the sent path's metric at the
start of the window. After a move that lead shrinks as the survivors
re-converge onto the sent path. For error-free symbols of one magnitude it can
still be three magnitudes 16 steps after the move (9 at full scale), which a
clean misaligned stream often does not exceed in its first window, but after
32 steps it is 0 whatever the metrics were at the move. Both figures are the
worst case over the code's trellis, computed by
``model/tests/test_viterbi.py``. After a restart every metric is 0 and the
lead is 0 as well. An aligned, error-free stream of one magnitude therefore
never moves the phase, from a restart or after a move. The decoded bits of the
window in which the phase moves are not valid.

Traceback
~~~~~~~~~

The survivors of the last 32 steps are kept per channel. After every fourth
step the decoder traces back 32 steps from that step's best state and sends
the inputs of the four oldest steps, 28 to 31 steps back, as one kind-2 result
word. Restarting a channel clears its survivors, so the first seven words
after a restart carry no decoded data. Words wait in a queue of four, and a
word that finds the queue full is dropped and counted in ``VIT_STATUS``, so a
stalled result stream never holds up the decisions.

Schedule
~~~~~~~~

Each channel has one pending entry. A channel with ``hard`` clear frees its
holds only after the join, so it has at most one pair outstanding, but a
channel with ``hard`` set joins at once and its next pair can follow before
the decision (see the rule below). Both symbols of a pair are quantised with
the ``SHIFT`` of the moment, registered in the cycle after ``symbol_valid``,
and written in the next cycle into the channel's clock-gated entry, and the
channel's bit in a 96-bit pending mask is set. The
decoder has no ready signal and takes a pair in every cycle. The engine takes
the pending channels in round-robin order, the first pending channel above the
one taken last or else the lowest, so each channel's pairs are decoded in the
order they arrive, while pairs of different channels can be decoded and
answered in any order. A pair that arrives for a channel whose previous pair
is still pending replaces it, which then gets no decision, and is counted as
an overrun pair in ``VIT_STATUS`` bits 15:8.

For each pair the engine reads the channel's state from the spare bytes of
metric rows 0 and 7. Then, in four beats for each q, it reads logical rows 2q
and 2q + 1, computes four butterflies (eight add-compare-select operations) a
cycle from a registered row and registered branch costs, and writes the two
new rows of the previous q from registers. A four-stage search finds the best
state. The engine sends the decision 24 cycles after taking the pair, writes
row 7, then reads and writes the survivor row. A traceback takes 34 cycles on
the survivor macros alongside the next pair, which waits only if it reaches
its survivor read first. A pair takes 29 cycles, or 37 when it has to wait for
the traceback of the pair before it, and with the decoder idle the decision
follows the symbol pair by 29 cycles.

The engine finishes a pair, including its metric and survivor writes, before
it takes the next, so a pair always sees the results of its channel's earlier
pairs, and there is no read-modify-write hazard.

The worst decision latency is that of a pair that finds all 96 channels
pending and is taken last. Round-robin order takes every other pending channel
at most once before it, so 95 pairs are ahead of it, each of which can take 37
cycles, and a traceback or a ``VIT_CHANNEL`` access already running can hold
the first of them for up to 8 cycles. The bound is therefore 29 + 95 x 37 + 8
= 3,552 cycles from the symbol pair to the decision. A ``VIT_CHANNEL`` access
cannot add more, because it starts only when no pair is pending and no
traceback runs. A channel's next epoch must therefore not reach the collector
sooner than 3,600 core cycles after its pair was sent to the decoder, which is
2.9 us in mode H and 5.9 us in mode L, far below the shortest epoch of 1 ms.
The rule holds for channels with ``hard`` set as well, because the collector
sends every channel's pair to the decoder, and the hard bit only chooses the
signs used at the join. The rule also keeps the load of 96 channels below the
engine's rate of one pair in 37 cycles. When it is broken, decisions come
after the channel's next epoch, and a pair can overrun its channel's pending
one. The bound was reached in a simulation of the decoder alone with bursts
of all 96 channels on consecutive cycles, which is not kept in the
repository, and it is not proved.

``SHIFT`` applies to pairs that arrive after a write of ``VIT_CONTROL``. The
engine registers ``INVERT`` and ``THRESHOLD`` in the cycle in which it takes a
pair and decodes the whole pair with those values, so a write applies to the
pairs that the engine takes after it, which can include pairs that arrived
before it. To change them for a known set of pairs, write them while no pair
is pending.

After a reset the decoder clears all metric and survivor rows, which takes 256
cycles, so the first pairs after a reset can take up to 256 cycles longer.
Pairs that arrive during the clear wait in their entries.

Secondary-code sync
-------------------

The sync unit finds the pilot secondary-code phase of up to 16 channels in
acquisition and is bit-exact against ``model/sync.py``. A context holds one
metric per phase hypothesis h. For the n-th prompt P of a search (n from 0),
every hypothesis below the code length L is updated as::

   metric[h] = sat(metric[h] + (-1)^chip[(h + n) mod L] x sat(P >> SHIFT))

where both saturations limit to -32,767 to 32,767 and the first prompt starts
from 0. The best hypothesis has the largest magnitude, because the carrier may
be inverted, and the lowest h among equal ones. Hypothesis h is the code chip
at the first prompt, so the unit reports (h + N) mod L, the chip of the epoch
after the N-th and last prompt, which is what the collector loads. The codes
are read from the collector's secondary-code registers.

A ``SYNC_CONTEXT`` write with ``ENABLE`` set starts a search for its channel.
A prompt of channel c goes to the lowest enabled context for c and is ignored
when there is none. After ``EPOCHS`` prompts (0 means 256) the context clears
``ENABLE``, answers the collector and offers a kind-3 result word. A prompt is
written into its context's row 15 in the cycle after it arrives, and the
engine then serves the lowest context with a waiting prompt. It updates a
metric every two cycles and takes 19 cycles for a row of eight, so a prompt
takes about 80 cycles for E1 (4 rows) and 250 for E5 (13 rows), plus
``SHIFT``. Each prompt ends with the write of row 14, and after the last
prompt of a search the answer to the collector and the kind-3 word leave four
cycles after that write.


Register bus and result stream
------------------------------

The AHB slave takes one access at a time. It checks the size and the alignment
in the address phase, raises a request that crosses to the core clock through
a two-flop synchroniser, and holds ``ahb_hreadyout`` low until the acknowledge
crosses back. The core half turns the request into one register bus access: a
``reg_request`` pulse with the write flag, the byte address and the write
data. The address decoder passes it to the unit that owns the range, and that
unit answers with one acknowledge pulse, read data and an error flag in any
later cycle. An address that no unit owns is answered with an error in the
next cycle. The request crosses by a four-phase handshake. An access takes
about five ``hclk`` cycles and five core cycles plus the unit's own time, so a
global register's data phase lasts 6 or 7 ``hclk`` cycles in mode H and 7 or 8
in mode L. There is no write buffering, so a write has taken effect when its
AHB transfer ends.

Slot register accesses are carried to the lane as one configuration transfer
each, and the bus waits for the lane's acknowledge. The configuration bridge
captures the acknowledges and read data of all eight lanes at the centre as
they leave their staging flops and selects the addressed lane one cycle later,
so ``reg_ack`` comes two cycles after ``cfg_ack`` leaves its staging flop.
Global register accesses are answered in the next cycle. A write of
``MEMCODE_DATA3`` is answered after the SRAM write.

The result stream takes 128-bit words from four sources, the collector (kind
1), the decoder (kind 2), the sync unit (kind 3) and the event source (kind
4). A source offers a word with valid and ready. The arbiter grants the
sources round-robin, and the granted word is taken whenever the one-word stage
is empty. The output register loads when ``res_data`` is free or is being
taken, from the stage if it holds a word and otherwise from the word being
taken. The stage and the output register hold at most two words between them.
A source's ready never depends on ``res_ready``, which reaches only the output
register and the stage's valid flop. The block sends one word per cycle while
``res_ready`` stays high, and a source waits at most three other words before
its own is taken.


Memories
========

All fifteen memories are ASAP7 kit macros behind wrappers
(``corr_sram_256x64``, ``corr_sram_256x128`` and ``corr_sram_256x256``). A
wrapper returns read data one cycle after the enable. The macros' Liberty
views are typical only, so their timing carries a 10% derate and every figure
that rests on them is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 18 7 20 15 40

   * - Use
     - Count
     - Macro
     - Size (um)
     - Organisation
   * - Memory codes
     - 4
     - ``fakeram_256x128``
     - 16.72 x 84
     - A row holds 64 data chips (low half) and 64 pilot chips (high half)
       of one satellite, and 64 rows hold one satellite's 4,092-chip pair,
       so a macro holds four satellites
   * - Coherent sums
     - 4
     - ``fakeram_256x64``
     - 16.72 x 42
     - Macro k serves lanes 2k and 2k+1 (24 channels). With four taps,
       rows 0 to 71 are buffer A and rows 72 to 143 buffer B
   * - Path metrics
     - 3
     - ``fakeram_256x64``
     - 16.72 x 42
     - 32 channels a macro, 8 rows a channel, eight 7-bit metrics and the
       channel's state a row
   * - Survivors
     - 3
     - ``fakeram7_256x256``
     - 33.25 x 84
     - 32 channels a macro, 8 rows a channel, four trellis steps of 64
       decisions a row
   * - Sync metrics
     - 1
     - ``fakeram_256x128``
     - 16.72 x 84
     - 16 contexts of 16 rows, eight 16-bit metrics a row in 13 of them

The row maps are as follows.

Memory codes
   Macro m holds satellites 4m to 4m + 3, and row r of satellite n is at
   row 64 (n mod 4) + r. It holds data chips 64 r to 64 r + 63 in bits 63:0
   (chip 64 r + j in bit j) and the pilot chips in bits 127:64. Segment g of
   a satellite is quarter g mod 4 of its row g div 4, bits 16 (g mod 4) + 15
   to 16 (g mod 4) of each half.

Coherent sums
   With ``TAPS`` of 4 to 6, macro k holds channels 24 k to 24 k + 23 (lanes
   2k and 2k + 1), and with ``TAPS`` of 7 or 8 the six macros hold 16
   channels each. A channel's local number l is its offset within its macro,
   and it keeps ``TAPS`` - 1 sums. Sum i of channel l in buffer b is at row
   b x R + (``TAPS`` - 1) l + i, where R is the number of rows of a buffer
   (72 for four taps, 120 for six). A word holds I in bits 63:32 and Q in
   bits 31:0, both
   32-bit two's complement.

Path metrics
   Channel c uses macro c div 32, rows 8 (c mod 32) to 8 (c mod 32) + 7. A
   row holds eight 7-bit metrics, state position p in bits 7p + 6 to 7p,
   and a spare byte in bits 63:56. Logical row r holds states 8r to 8r + 7.
   The decoder reads logical rows 2q and 2q + 1 and writes the new rows q and
   q + 4 into the two rows that it has just read, so at step t logical row r
   sits in physical row f applied t mod 4 times to r, with
   f = (0, 3, 5, 6, 1, 2, 4, 7). Rows 0 and 7 never move, and their spare
   bytes hold the channel's state: the step number (60:56) and the previous
   second symbol quantised (63:61) in row 0, and the best metric at the end of
   the last window (62:56) and the phase bit (63) in row 7. The spare byte of
   logical row 1 holds the phase bits of the two windows before the current
   one, the later in bit 56 and the earlier in bit 57, and the other spare
   bytes are 0.

Survivors
   Channel c uses macro c div 32, rows 8 (c mod 32) to 8 (c mod 32) + 7. Step
   t is in row (t div 4) mod 8, bits 64 (t mod 4) + 63 to 64 (t mod 4), with
   the decision bit of new state s in bit s. The macro has no write mask, so
   each step reads its row and writes it back with its own 64 bits replaced.

Sync metrics
   Context k uses rows 16k to 16k + 15. Rows 0 to 12 hold the metrics,
   hypothesis 8r + j in bits 16j + 15 to 16j of row r. Row 14 holds the
   search's prompt count (15:8) and code position n mod L (6:0), and row 15
   the waiting prompt (31:0). Row 13 is not used.

A sum is read, added to and written back, so a sum macro completes one sum
every two cycles, and the four macros work in parallel. With ``TAPS`` of 7 or
8 the sums need six ``fakeram_256x64`` macros of 16 channels each (96 or 112
rows a buffer), and with ``TAPS`` of 4 or 5 they fit in the four (72 or 96
rows a buffer). Every macro has its pins on one edge on M4. The macro is
placed with that edge facing its logic, and a 4 um strip along the edge is
kept free of other cells for the hold buffers that the macro's 50 ps hold time
(55 ps with the derate) needs at every corner.


Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Use
   * - ``clk_h``
     - PLL A
     - 1,227.6 MHz (120 x 10.23 MHz)
     - core clock in mode H
   * - ``clk_l``
     - PLL B
     - 613.8 MHz
     - core clock in mode L
   * - ``smp_clk``
     - front end
     - 102.3 MHz (H), 51.15 MHz (L)
     - sample input and FIFO write side
   * - ``hclk``
     - fabric
     - 400 MHz
     - AHB slave and bridge
   * - ``scan_clk``
     - tester
     - 100 MHz
     - scan shift only

The five clocks are asynchronous to each other. The front end and both PLLs
are derived from one 10.23 MHz reference, however, so the sample rate and the
wheel rate match exactly in each mode and the FIFO level does not drift
between switches.

Clock muxes
-----------

The top and each lane have their own clock mux, ``corr_clock_mux``, so the
core clock reaches 9 mux outputs. The mux selects ``clk_h`` when ``clk_sel``
is 0 and ``clk_l`` when it is 1. It gates each clock with a kit clock gate
(``u_gate_h``, ``u_gate_l``) and merges them in an OR gate (``u_or_func``).
Each gate's enable comes from a two-flop synchroniser on its own clock, and a
side may raise its enable only after the other side's synchronised enable is
low, so one clock is stopped low before the other starts and no runt pulse can
reach a register. A static test mux follows (``u_gate_func``, ``u_gate_scan``,
``u_or_out``) and selects ``scan_clk`` when ``scan_mode`` is 1. The same
static test mux (``corr_test_clock_mux``) sits on ``smp_clk`` and ``hclk``.

While the mux's reset is asserted the ``clk_l`` side is held off and the
``clk_h`` side requests its clock through its own synchroniser, so ``clk_h``
runs through every mux during a core reset and the synchronous resets behind
it take effect. The ``clk_h`` enable is not set asynchronously, because that
could start ``clk_h`` in the middle of a ``clk_l`` pulse.

No generated clock is defined at a mux. In each mode, case analysis on the mux
cells passes exactly one master clock, so every register is timed on one of
the clocks above. The SDC and sign-off names of the modes are ``func_h``,
``func_l`` and ``scan_shift``.

Mode switch
-----------

``rate_sel`` requests a mode (0 for H, 1 for L). It is asynchronous, and the
mode controller synchronises it. A change of the synchronised ``rate_sel``
runs the switch in the following order.

#. Stop loading new words into the result output register, and wait until the
   word already offered on ``res_data`` is taken. Samples, turns, dumps and
   code transfers continue meanwhile.
#. Stop issuing turns after the current one, and hold dump accepts, code
   responses and lane configuration transfers. A dump word that a lane has
   already sent is always taken and summed, and its accept reaches the lane
   when the hold ends.
#. Wait at least 16 cycles, and until 28 cycles have passed since the last
   turn started, no dump word is in a lane's output register or a staging
   flop, and the code streamer and the configuration bridge are idle. The
   collector, decoder and sync unit run on the top's own mux clock, which
   stops and restarts cleanly, so their work is carried across the switch.
#. Change ``clk_sel`` in all nine muxes, and wait 19 cycles of the mux output,
   of which at least 16 are cycles of the new clock.
#. Change ``res_mode``, release the holds, queue the mode-change event and
   issue the skip turn for the samples that arrived during the halt.
#. Keep ``res_valid`` low and ignore ``res_ready`` for 32 more cycles of the
   new clock, and then resume the result stream.

The lanes are idle across the change of ``clk_sel``, so the difference of up
to one cycle between the nine muxes' synchronisers cannot shift one lane
against the others. A word that is offered when the switch starts is taken
before the halt, so a stalled ``res_ready`` delays the switch but cannot lose
or repeat a word, and the 32-cycle gap gives the receiver time to follow
``res_mode`` before the first word on the new clock.

The wheel has no spare cycles, so the samples that arrived during the halt
cannot be caught up. At the resume the router discards them and issues one
skip turn in which every slot advances its carrier and code NCOs by the sum of
the discarded samples' steps (1 for each 102.3 Msps sample, 2 for each 51.15
Msps sample), with epoch detection on and nothing accumulated. An event word
reports the turn number, the samples discarded and the steps skipped, and the
reference model applies the same skip, so results stay bit-exact. When no more
than four samples arrived, the FIFO also returns to its level before the
switch.

The switch takes the following time in the core clock of the mode it leaves
(old) and of the one it enters (new).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Cycles
   * - 1, offered result word
     - until it is taken, while samples continue
   * - 3, halt
     - 16 to 28 old, or until the lane boundary drains
   * - 4, ``clk_sel`` through the mux synchronisers
     - 2 to 3 old and 2 to 3 new
   * - 4, settle, counted on the mux output
     - 19, of which at least 16 new
   * - 6, result stream quiet
     - 32 new, while turns run again

The settle count is 19 because up to three edges of the old clock can still
reach the mode controller's count after ``clk_sel`` changes.

From the last turn before the halt to the skip turn after it, an H to L switch
lasts about 28 x 0.815 + 7 + 19 x 1.629 = 61 ns and an L to H switch about 28
x 1.629 + 7 + 19 x 0.815 = 68 ns. At 51.15 Msps (19.55 ns a sample) that is
three or four samples, which the skip turn covers, but at 102.3 Msps (9.78 ns)
it is six or seven. The front end must therefore run at 51.15 Msps while the
block switches: it moves to 51.15 Msps no later than ``rate_sel`` rises, and
back to 102.3 Msps only after the block reports mode H. The wheel then never
runs slower than the samples arrive. Samples beyond four stay in the FIFO, are
turned normally and are removed by a later skip at ``SKIP_LEVEL``, so the
results stay exact but the FIFO level after the switch differs from the level
before it.


Resets
======

There are three reset domains, each with an active-low reset. ``core_rst_n``
and ``smp_rst_n`` are asserted asynchronously and released through a
synchroniser on each clock that they reach. ``ahb_hresetn`` is synchronous to
``hclk``, as on any AHB-Lite bus, and the AHB slave takes it directly, while
the bridge halves take it through their synchronisers.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Reset
     - Domain
     - Contents
   * - ``smp_rst_n``
     - ``smp_clk``
     - Sample input register and FIFO write side
   * - ``core_rst_n``
     - core clock, nine muxes
     - Router, streamer, collector, decoder, sync, registers, result stream,
       mode controller, FIFO read side, core half of the AHB bridge, and all
       eight lanes (each lane has its own synchroniser after its mux)
   * - ``ahb_hresetn``
     - ``hclk``
     - AHB slave and the bus half of the bridge

Flops that scan will take have a synchronous reset, because the kit has no
scan flop with an asynchronous reset. Only the reset synchronisers are reset
asynchronously.

A crossing is reset as a unit. Both FIFO pointers are cleared when either
``smp_rst_n`` or ``core_rst_n`` is asserted, and both halves of the AHB bridge
are cleared when either ``ahb_hresetn`` or ``core_rst_n`` is asserted. Each
side receives a synchronised copy of the other side's reset for this. While a
domain is in reset, none of its ports accepts a transfer.

The effect of each reset alone is as follows.

``smp_rst_n`` alone
   The sample input register stops writing. Through the unit reset of the
   crossing, the FIFO write pointer is cleared and, one synchroniser later,
   the read pointer and the router. The router returns to waiting for
   ``START_LEVEL`` samples, so the lanes finish their turn and then idle with
   their slot state kept. After the release the read side leaves reset only
   after the write side, so it never sees a stale write pointer, and turns
   resume once the FIFO has refilled. The samples missed in the reset are
   not reported as a skip, and the channels lose that much code and carrier
   phase. ``TURN_COUNT`` keeps counting from its value before the reset.
   Samples are not counted in ``DROPPED`` while ``smp_rst_n`` is asserted,
   and ``DROPPED`` is cleared.

``core_rst_n`` alone
   Every core-clock register of the top and of all eight lanes returns to
   its reset value, except the few fields that the interface document lists
   as not reset. SRAM contents are not
   cleared, so the memory codes stay loaded, and the sum buffers are
   rewritten by the first epoch of each interval. The clock muxes select
   ``clk_h`` during the reset, so the synchronous resets take effect, and
   the mode controller leaves reset in mode H. If ``rate_sel`` is 1 it then
   runs a switch to L. ``res_valid`` is low and ``res_ready`` is ignored, and
   ``res_mode`` is 0. The FIFO is reset as a unit. Samples that arrive
   during the reset are dropped and counted in ``DROPPED``, which sits in the
   sample domain and keeps its count. An AHB access that is pending on the
   core side, or that arrives during the reset, ends with an ERROR response,
   and the AHB slave itself stays out of reset.

``ahb_hresetn`` alone
   The AHB slave returns to idle with ``ahb_hreadyout`` high and
   ``ahb_irq`` low, and both halves of the bridge are cleared. A core-side
   access that the bridge has already issued still completes in its unit,
   so a write that was in flight may or may not take effect, and its
   acknowledge is discarded. The core half marks an issued access as
   pending until its unit answers, and only ``core_rst_n`` clears that
   mark. The core half issues no new access while the mark is set, so an
   access that starts after the release waits with ``ahb_hreadyout`` low
   until the abandoned one has been answered, and then completes with its
   own register. The core logic runs on undisturbed.

While a domain is in reset its ports take nothing: no sample is written during
``smp_rst_n`` or ``core_rst_n``, no AHB transfer is accepted during
``ahb_hresetn``, a core-side access during ``core_rst_n`` ends with ERROR, and
the result stream offers nothing during ``core_rst_n``. The sample side and
the bus side of a crossing leave reset two of their own cycles after both
resets have ended, and the core side two core cycles after that, so the core
side never sees a stale pointer or request. ``core_rst_n`` must be held low
for at least four ``clk_l`` cycles, so that every synchroniser sees it
whatever the mode. The outcome of a transfer in the first cycle after each
release is given in the interface document.


Floorplan
=========

The outline has an aspect ratio of 4:1 between the front end (north) and the
navigation processor (south). The eight lanes stand in one row along the north
edge, and the top's SRAMs and logic fill the band along the south edge. The
short edges carry no pins.

.. code-block:: text

    north: smp_* at the centre, over the channel between lanes 3 and 4
    +--------+--------+--------+--------+--------+--------+--------+--------+
    | lane 0 | lane 1 | lane 2 | lane 3 | lane 4 | lane 5 | lane 6 | lane 7 |
    +--------+--------+--------+--------+--------+--------+--------+--------+
    | staging flops under each lane, clock trunks along the band            |
    |S0|S1|S2|M0|M2| decoder |C0|C1|SA0| collector,   |SA2|C2|C3| sync   |SY|
    |  |  |  |M1|  | logic   |  |  |SA1| streamer,    |SA3|  |  | logic  |  |
    |  |  |  |  |  |         |  |  |   | FIFO, pins   |   |  |  |        |  |
    +-----------------------------------------------------------------------+
    south: scan_*, ahb_*, clk_*, rate_sel, core_rst_n, res_* around the centre

    S survivors (256x256), M path metrics, C memory codes, SA coherent sums (256x64,
    stacked in pairs), SY sync metrics (256x128)

The floorplan script finds the lanes and SRAMs by their masters and instance
names and derives every position from their sizes.

* The die is eight lane widths and seven 10 um channels wide, plus a margin of
  two rows all round, and a quarter of that high, both rounded to whole sites
  and rows.
* The lanes stand in R0 along the north edge with their pins facing south. The
  channels between them carry soft placement blockages, so global placement
  keeps logic out while the sample input buffers and repeaters can still be
  legalised there.
* The SRAMs stand upright in columns along the south edge, so that their M4
  pins stay on horizontal tracks, in four groups, each laid out column by
  column from an anchor. The Viterbi group (survivors and path metrics) starts
  at the west edge and the sync SRAM at the east edge. The sum and code SRAMs
  flank the pins at the south centre, from anchors 80 um west and east of the
  centre, next to the collector and the code streamer that use them, with the
  sums innermost and their pins toward the centre. Columns stand back to back
  in pairs 2.16 um apart, and a column whose pins face its neighbour is 24 um
  away from it, which leaves a gap for logic. R0 faces a macro's pins west and
  MY east.
* A 4 um strip along each macro's pin edge is kept free of placement, so the
  hold buffers that repair adds at the macro inputs sit next to the pins.
* The staging flops are found by query: every flop whose data pin meets a lane
  pin, directly or through one buffer or inverter, and only that lane's pins.
  Each starts right under the lane pin that it serves, in one of the six rows
  that begin 2.16 um below the lane, and is held there through global
  placement. Repair and legalisation may then move it. A flop that meets
  several lanes is left to the placer.
* The centre of the band is left to the top's logic and the pins.

Lanes route signals and clocks on M2 to M5, within the limit of M1 to M5, and
carry their supply pins on M5. The top routes signals on M2 to M7 and clocks on
M4 to M7, crosses the lanes on M6 and M7, and carries its supply pins on M7.
The lane's abstract obstructs its whole outline on M1 to M5. Global routing
keeps back 30% of M2, 20% of M3 and 5% of the layers above, for the pin access
and via stacks that it does not model (``flow/common.tcl``). The lane grid has
M1 and M2 rails on every row and M5 straps 0.12 um wide in pairs every
11.904 um, which run to the die edge so that the top can meet them anywhere.
The top grid has M1 and M2 rails, M5 straps every 10.8 um, M6 straps of
0.288 um every 5.4 um and M7 straps of 0.544 um every 10.8 um. It joins each
lane's M5 straps from M6, and over each SRAM M5 straps join the macro's M4
supply pins to M6. Every strap crossing of the M2 rails stacks vias through M3
and M4, so the M5 pitch sets how much of those two layers the grid takes. Well
taps stand every 25 um, staggered row by row, inside the kit's 30 um well-tap
distance.

Clock distribution
------------------

The core clock pins sit at the south centre. Each of ``clk_h``, ``clk_l`` and
``scan_clk`` has its own balanced trunk to the eight lane clock pins, laid out
as a binary tree along the top of the south band, and the top's own mux sits
at the root. The ``clk_h`` and ``clk_l`` trunks are one mirrored pair of the
same cells, lengths and layers, so the lane-to-top skew is the same in both
modes. Inside a lane the tree starts at the lane's mux output. The top's
registers and SRAM clock pins are balanced to the mean latency of the lanes'
registers.

``smp_clk`` and ``hclk`` have small trees of their own from their pins (north
centre and south centre), through their test muxes, to the sample input
register and FIFO write side and to the AHB slave and bridge. Every crossing
between clocks goes through a two-flop synchroniser or a Gray-coded pointer,
and the constraints bound each crossing to the period of the faster of its two
clocks, with no hold check, so a Gray pointer and the data it covers arrive
within one capture cycle.


Sizes and margins
=================

Lane area and outline
---------------------

The lane outline follows from its cell area. The floorplan script takes the
cell area of the synthesised netlist after every flop has been swapped for a
scan flop (``SDFHx1``, 1.35 x 0.27 um, 0.3645 um2, against 0.2916 um2 for the
plain flop), divides it by the utilisation of 58%, and makes the core 0.9 as
wide as it is high, in whole sites (0.054 um) and rows (0.27 um). Four rows
above and below and twenty sites on each side are added for the pins and the
ends of the M5 straps.

The plan estimated about 11,000 state flops and about 15,000 other cells. As
scan flops the flops take 4,010 um2 and the other cells, at an average of 0.09
um2, 1,350 um2, so about 5,360 um2 of cells, which at 58% needs 9,240 um2 of
core, or an outline of about 92 x 104 um.

The RTL holds more state than that estimate. With four taps the lane has
13,564 flop bits.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Group
     - Flops
   * - Accumulators, 12 x 4 x 52
     - 2,496
   * - Dump registers with epoch tags and full flags
     - 2,604
   * - Live slot state (phases, frequencies, chip state, settings)
     - 3,696
   * - Frequency shadow registers
     - 768
   * - Memory-code buffers, request state and satellites
     - 979
   * - Slot read multiplexers and their select copies
     - 1,165
   * - Configuration read pipeline and output registers
     - 265
   * - Dump engine
     - 318
   * - NCO, code, wipe-off and tap pipelines, wheel, run control, boundary,
       clock and reset
     - 1,273
   * - Total
     - 13,564

Each further tap adds 1,248 flops (12 x 52 in the accumulators and again in
the dump registers) and about 70 in the selects and the read multiplexer. With
six taps the lane would have about 16,100 flops.

Run ``lane-1`` in ``runs/`` built the lane with four taps by ``make lane``.
Its synthesis (``flow/synth.tcl``, SS Liberty, 814.6 ps) gave 43,358 cells, of
which 13,488 are flops and 208 clock gates, and 6,704 um2 before the scan
swap. The swap adds 0.0729 um2 to each flop, which makes 7,687 um2, and at 58%
the core needs 13,254 um2. The floorplan script made the core 109.242 x
121.500 um and the lane outline 111.402 x 123.660 um, and the placed
utilisation, with 244 port buffers and about 920 repair buffers, is 59.6%.
These figures follow that run and will change with the lane's RTL. An earlier
trial of a previous RTL revision with six taps (run ``trial-1``) gave a lane
of 129.0 x 143.1 um.


Die outline and channels
------------------------

The die is eight lane widths and seven 10 um channels wide, plus a margin of
two rows (0.54 um) on each side, and a quarter of that high.

.. list-table::
   :header-rows: 1

   * - Item
     - Plan estimate
     - From run ``lane-1``
   * - Lane outline
     - 92 x 104 um
     - 111.4 x 123.7 um
   * - Die width, 8 lanes + 7 x 10 um + 1.08 um
     - 807 um
     - 962 um
   * - Die height, width / 4
     - 202 um
     - 241 um
   * - South band below the lanes
     - 97 um
     - 117 um

The channels are 10 um wide against the limit of 12 um. The sample bus
(``smp_data``, ``smp_rate``, ``smp_clk`` and ``smp_rst_n``, 35 wires) comes
down the channel between lanes 3 and 4, and the top's other wires cross the
lanes on M6 and M7, so the channels carry only those wires, repeaters and the
grid.

The SRAM groups do not depend on the die width. The Viterbi group (three
survivor columns and two metric columns with their gaps) takes about 186 um
from the west edge, each centre group (a sum column and two code columns)
about 76 um beyond its anchor, so from 80 to 156 um on each side of the
centre, and the sync macro about 19 um at the east edge. The macros stand 84
um high, or 86.2 um for two stacked 42 um macros with their 2.16 um gap, so
they fit the south band in both columns of the table. With the lane of run
``lane-1`` the die is 962.334 x 240.840 um and the band 116.64 um high, which
leaves about 32 um above the SRAM columns for the staging flops and the clock
trunks. The macros take 20,300 um2. The 160 um between the centre groups hold
the south pins (130 um) and the collector, the code streamer and the other
logic that global placement puts at the centre.

A lane has 128 input and 120 output pins on its south edge, spread over the
edge less 2 um at each end: about 0.36 um apart on the plan's 92 um lane and
0.43 um on the 111.4 um lane, 10 or 12 tracks of the 0.036 um M3 pitch. The
top has 271 pins at 0.48 um around the south centre (130 um) and 35 pins at
0.24 um at the north centre (8.4 um, inside the 10 um channel).


Latency budgets
---------------

Cycles are counted below as the cycles in which the value sits in a register,
the first register included.

The sample path from the top's sample register to the first wipe-off stage
takes 4 cycles in every lane: the top sample register (cycle 1), the staging
flop under the lane (2), the lane input register (3) and the product
registers, which hold I and Q of every stream for carrier indices 0 to 3 (4).
The limit is 4 cycles, the same in all lanes, so the lanes' measurement epochs
align (the Cluj-CORR requirements, item 8). Slot s then selects its product in
cycle 5 + s.

The dump path from a lane's dump output register to the sum SRAM write takes 7
cycles without contention: the lane's output register (cycle 1), the staging
flop under the lane (2), the collector's capture register (3), stages one, two
and three (4 to 6) and the add stage (7), which drives the SRAM write data, so
the sum is written at the end of cycle 7. The limit is 7 cycles, because the
slot wheel allows no slip, so the path has no cycle to spare. The sum read is
issued in stage two, and the rotation is spread over stages one to three.

A wire across the lane boundary runs from flop to flop over at most about 40
um each way, and each side of the boundary is given half of the core period in
the lane's constraints. The longest wire of the top within one cycle runs from
the centre of the south band to the outermost staging flop, about 360 um on
the plan's die and about 425 um with the lane of run ``lane-1``.

The other fixed latencies are these. A configuration access is answered at the
lane port four cycles after ``cfg_valid``. A code request is answered in the
response register six cycles after it leaves its staging flop. The decoder
returns a decision 29 cycles after the symbol pair when it is idle, and at
most 3,552 cycles after it when all 96 channels are pending.

Insertion delay
---------------

The insertion delay from a core clock pin to any register is at most 595 ps
(the Cluj-CORR requirements, item 7). It is split as follows.

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget (ps)
   * - Top trunk from the block pin to the lane clock pin
     - 230
   * - Lane mux and lane tree to the registers
     - 320
   * - Mean latency
     - 550
   * - 5% late derate on 550 ps
     - 28
   * - Margin
     - 17
   * - Limit
     - 595

The top's registers and SRAM clock pins hang from the top's own mux at the
root of the trunks and are balanced to the lanes' mean latency of 550 ps. The
SRAM clock pins are held off the net while the tree is built, since the tree
builder would give the macros a tree of their own, and each is then hung on
the register tree's leaf nearest to it (``flow/corr_top_cts.tcl``).

The trunk budget of 230 ps was set for the plan's die, whose outermost lane
clock pins lie about 360 um from the centre. With the lane outline of run
``lane-1`` they lie about 425 um from the centre, and the lane's own tree
spans 111 um instead of 92 um, so both terms must be measured again after the
clock tree of each level is built.

Skew
----

Within a lane or within the top, the registers' clock arrival spreads over at
most 60 ps, against the limit of 80 ps. The 20 ps left cover the derates on
the part of the tree below the last shared buffer, which must stay under 200
ps (5% early and 5% late on 200 ps part two paths by 20 ps).

Between a lane and the top the limit is 100 ps in both modes. Each lane and
the top have their own mux, so a lane register and a top register share only
the path from the clock pin to the branch of the top's mux, about 50 ps of the
550 ps latency. The other 500 ps are timed with 5% early derate on one side
and 5% late on the other, which alone parts two trees of equal nominal latency
by about 50 ps. The budget therefore keeps 50 ps for the derates and holds the
nominal terms to 50 ps:

.. list-table::
   :header-rows: 1

   * - Term
     - Budget (ps)
   * - Spread of the lane's boundary registers about the lane's mean
     - 15
   * - Spread of the top's boundary registers about the top's mean
     - 15
   * - Between the lanes' and the top's mean latency
     - 10
   * - Between trunk branches (lane to lane)
     - 10
   * - Derates, 5% early and late on 500 ps
     - 50
   * - Total, against a limit of 100
     - 100

The ``clk_h`` and ``clk_l`` trunks are one mirrored pair of the same cells,
lengths and layers, so the terms hold in both modes. Skew is measured with the
derates in both modes.

Port budgets
------------

The port budgets are set by the Cluj-CORR requirements (item 6). The result
stream is the tight one.

.. list-table::
   :header-rows: 1

   * - Ports
     - Period
     - Outside
     - Uncertainty
     - Left inside
   * - ``res_data``, ``res_valid``, ``res_mode`` (H)
     - 814.6 ps
     - 367 ps
     - 24.4 ps
     - 423 ps
   * - ``res_ready`` (H)
     - 814.6 ps
     - 326 ps
     - 24.4 ps
     - 464 ps
   * - ``res_data``, ``res_valid``, ``res_mode`` (L)
     - 1,629.2 ps
     - 734 ps
     - 48.9 ps
     - 846 ps
   * - ``res_ready`` (L)
     - 1,629.2 ps
     - 652 ps
     - 48.9 ps
     - 928 ps
   * - ``smp_data``, ``smp_rate`` (H)
     - 9,775 ps
     - 4,399 ps
     - 293 ps
     - 5,083 ps
   * - ``ahb_*``
     - 2,500 ps
     - 1,250 ps
     - 75 ps
     - 1,175 ps

The time left inside is counted from the mean clock arrival at the port
registers, not from the clock pin. Counted from the pin, the result registers
would launch about 600 ps after the edge (550 ps of latency and the clock to
output delay), and 367 ps outside would leave nothing of the 814.6 ps period.
The 423 ps left inside cover the clock to output delay of the result register
and the buffered wire to the pin, which is why the result registers sit next
to the south-centre pins. The receiver must be clocked by a clock matched to
the block's insertion delay in each mode and corner, as the integration notes
describe.

Static IR drop
--------------

The static IR-drop limit is 3% per rail (the Cluj-CORR requirements, item 7),
and the drops of the two levels add, because a lane draws its supply through
the top's grid. The limit is split as 1.5% (9.45 mV at 0.63 V) from the top's
M7 supply pins to the lanes' M5 straps and the top's own cells, and 1.5%
inside a lane from its M5 straps to its cells.

For the IR analysis each 256x64 and 256x128 macro draws 1.5 mW and each
256x256 macro 3 mW, so the 15 macros draw 27 mW (43 mA at 0.63 V), all of it
in the south band. The logic's power is taken from the activity of the
sustained workload run of the top testbench, and the sign-off run measures
each level's static drop against its 1.5%. With the lanes' power the top reads
1.35% on VDD and 1.32% on VSS (run ``top-13``, ``runs/top_13.rst``), and the
lane reads 0.99% on VDD and 0.76% on VSS (run ``lane-4``,
``runs/lane_4.rst``).

Cell counts
-----------

The requirements estimate about 26,000 cells per lane and 18,000 of the top's
own, so 44,000 unique and 226,000 placed (the Cluj-CORR requirements, item 4).
The plan raised the top to about 24,000 cells, because the FIFO, the staging
flops and the aiding state come to about 7,400 flops and the data-prompt holds
to 6,144 flops (96 channels, two holds, 16-bit I and Q), and added about 4,000
hold buffers at placement, two to five at each of the 2,006 SRAM inputs (7 x
74 + 5 x 138 + 3 x 266). That gives about 236,000 placed cells.

The limits of this specification allow at most 52,000 cells in a lane and
36,000 in the top's own logic. The lane's synthesis is within its limit before
placement, and the top's own logic exceeds its limit.

.. list-table::
   :header-rows: 1
   :widths: 22 14 18 46

   * - Part
     - Plan
     - Measured
     - Run
   * - ``corr_lane``, four taps
     - 26,000
     - 43,358 (13,488 flops)
     - Run ``lane-1``, synthesis, before scan insertion and placement
   * - ``corr_lane``, six taps
     - 26,000
     - 50,392 (16,343 flops)
     - The flow's synthesis script on the same RTL with ``TAPS`` = 6
   * - ``corr_collector`` alone
     -
     - 50,726 (17,292 flops, 776 clock gates)
     - The flow's synthesis script on the collector alone (``TAPS`` = 4, sum
       macros as black boxes), before placement
   * - ``corr_viterbi`` and ``corr_secondary_sync``
     - 4,000 to 5,000
     - 9,273 and 4,742 (1,341 and 752 flops)
     - The flow's synthesis script on each unit alone, macros excluded
   * - ``corr_top``, own logic
     - 24,000
     - 76,566
     - Run ``top-1``, synthesis of an earlier RTL revision (before the
       collector's capture registers), counting the 15 SRAMs and the eight
       lane instances

In the lane, the plan's estimate of 11,000 flops for six taps is below the
13,564 flops that the RTL has with four, because the dump registers, the
memory-code buffers and the read pipelines come on top of the slot state and
the accumulators. In the top, it left out the collector's per-channel state,
142 bits a channel (the holds 64, the aiding rate and phase 48, position,
control and join flags 30), or 13,632 flops, and the three reads of that
state, about 9,000 cells, because each of the 142 bits passes a 96-way tree.

SLVT cells are limited to 32% of the cells. The lane's synthesis in run
``lane-1`` has 12.7% (5,499 SLVT, 23,986 RVT and 13,873 LVT cells).


Verification
============

Reference model
---------------

The Python package ``model`` is the bit-exact reference of the block, written
ahead of the RTL. ``model/slot.py`` models one lane, ``model/collector.py``
the collector with its rotator, sums, holds and join, ``model/viterbi.py`` and
``model/sync.py`` the decoder and the sync unit, and ``model/router.py`` and
``model/top.py`` the router's turn sequence and the whole block. Each has its
own tests under ``model/tests``, which check the model against direct
computations (the Gold registers stage by stage, a correlation computed tap by
tap, the joined prompt of a clean signal, the generator polynomials from the
impulse response, and so on). The model is exact at the ports under the
conditions stated in this document: every configuration access in the window
between two turns, every code segment in time, every dump drained before the
slot's next epoch, every decision, sync answer and join before the channel's
next tap 0, every readout finished before its buffer reopens, and no symbol
pair overrun in the decoder. When readouts are cut off, the design's sum words
of a channel are the model's readouts in order, each either whole, cut to its
first words or left out, and the readouts not sent whole number ``OVERRUN``.
The function ``cut_readouts`` of ``model/collector.py`` and
``tb/corr_ref_top_pkg.sv`` checks this.

Top testbench
-------------

``tb/corr_top_tb.sv`` drives ``corr_top`` through its ports alone and checks
every result word against a SystemVerilog port of the reference model
(``tb/corr_ref_top_pkg.sv`` with eight copies of ``tb/corr_ref_lane_pkg.sv``).
It was written from this specification and the interface document, and the
RTL was read only to find the cause of a mismatch. Four agents run on their
own clocks, and each drives and samples at the falling edge of its clock, half
a cycle clear of the block's rising edge, so no run depends on the order in
which the simulator evaluates two processes at one time step.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Agent
     - Function
   * - Front end
     - Drives a sample on every ``smp_clk`` cycle at 102.3 or 51.15 Msps and
       records it. It changes rate at a falling edge on a sample of its own
       choosing and can run fast by a programmed amount
   * - AHB-Lite master
     - Single word transfers, with the next address phase overlapping the
       last data-phase cycle. It checks the two-cycle ERROR response and
       abandons a transfer at ``ahb_hresetn``, which it drives synchronously
       to ``hclk``
   * - Result receiver
     - Takes words on its own copy of the core clock, follows ``res_mode``
       through a two-flop synchroniser and a glitch-free clock switch of its
       own, several cycles late, and toggles ``res_ready`` at random or holds
       it low for a set time
   * - Reference
     - Replays the block's turns from the samples that the front end sent and
       the skip events, and compares the words of each kind and channel in
       order

The reference follows the turn sequence from the ports. Turns are numbered
from 0 after a core reset, and every run starts its traffic by releasing
``smp_rst_n`` after ``run`` and ``SYNC_TURN`` are written, so the first turn
takes the sample at the third rising edge of ``smp_clk`` after the release.
The reference discards the samples of each skip event, checks that their steps
add up to the reported count, and applies the skip. A turn is replayed only
when every event before it has arrived. After a FIFO overflow the dropped
samples cannot be known, so the run fails. Before it touches the block, every
run replays a script of twelve channels of all three bands (one in
acquisition and two with hard decisions) over 4,200 turns at both sample rates
with five skip turns in its reference, and compares the 357 words with those
that ``model/top.py`` made from the same script
(``tests/cases/top_reference_script.hex`` and
``tests/cases/top_reference_results.hex``, written by
``tests/cases/gen_top_cases.py``), so the port of the model is checked against
the model.

``+period_ns`` sets the ``clk_h`` period. ``clk_l`` has twice that period,
with every rising edge on a rising edge of ``clk_h`` until the mode switches
of ``workload``, which move it off that grid (see below). An edge of its own
costs a whole evaluation of the design, so ``clk_l`` stays on the grid where
no mux selects it. ``smp_clk`` has 12 or 24 times the ``clk_h`` period, so the
sample rate and the wheel rate match exactly in each mode. ``hclk`` runs at 2.5 ns and ``scan_clk`` at 10 ns, and
``hclk`` and ``smp_clk`` start at phases set by ``+seed``. With ``+aligned``
every rising edge of ``hclk`` and ``smp_clk`` also falls on a rising edge of
``clk_h``, ``hclk`` runs at three ``clk_h`` periods (2.44 ns) and
``scan_clk`` stays low, which shortens the simulation by about a third.
``+bus_grid`` builds the grid from the bus clock instead: ``hclk`` runs at
2.502 ns, ``clk_h`` at a third of it (0.834 ns, a period 2.4% longer than the
specified 814.6 ps, in place of ``+period_ns``), and ``smp_clk`` and
``scan_clk`` at 12 ``clk_h`` periods, so every clock changes only on
``clk_h`` edges. The testbench fails on a clock phase shorter than
half a period, including its own switched receiver clock, on a ``res_*``
output that changes away from a core clock edge, and on an ``ahb_*`` output
that changes away from an ``hclk`` edge.

The sign-off testbench may not reach inside the design, so it cannot see the
nine clock mux outputs. ``make check-clock-mux`` builds the same testbench
with ``tb/corr_clock_mux_monitor.sv``, which binds a monitor to every
``corr_clock_mux``, and runs ``workload`` with its sign-off plusargs. Each
monitor measures the mux's ``clk_h`` and ``clk_l`` inputs and its output from
the first rising edge after ``core_rst_n`` is first released, on through
later resets, and reads only the mux's own ports. An output phase shorter
than the shortest ``clk_h`` phase less 1 ps is a runt, and a high phase longer
than the longest ``clk_l`` high phase plus 1 ps means that both gates were
open. The check passes when the run ends with ``BENCH PASS`` and all nine
monitors report neither, each over at least three edges.

``designs/corr_top.json`` names the three runs below with their plusargs, and
the sign-off command adds ``+period_ns``. Every run writes ``START_LEVEL`` and
``SKIP_LEVEL`` with their reset values, 4 and 8, and loads code SRAM rows only
for the satellites that its E1 channels use.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - What it checks
   * - ``workload``
       (``+turns=600 +aligned``)
     - All 96 channels tracking with short codes, three of them in
       acquisition. Four E1 channels (24, 36, 48 and 60) wait for the
       decoder's signs and have memory codes of 64 chips. The other 92 use
       hard decisions, with E1 memory codes of 32 chips and E5a and E5b Gold
       codes of 16 chips. Slot s of lanes 2k and 2k + 1 share their code
       timing, so their dumps meet at sum macro k while the other lanes dump
       too. The reference counts these meetings and requires at least one,
       and the two channels of every such pair without acquisition must send
       the same number of bit-exact sums. The measuring window starts just
       after the sync turn and lasts 600 turns, up to the end of the first
       coherent intervals. Over it the run prints ``FIGURE
       cycles_per_sample`` (core cycles per turn from two reads of
       ``TURN_COUNT``, which must not exceed 12.005), ``FIGURE
       workload_start_ns`` and ``FIGURE workload_end_ns``, which bound the
       window for the power activity.

       Five H to L and five L to H switches follow at once, alternating,
       under the same load with ``res_ready`` toggling. While every mux
       selects ``clk_h``, the testbench lengthens one low phase of ``clk_l``
       before each H to L switch: before the first by 1 ps to a fifth of a
       ``clk_h`` half period (80 ps at 814.6 ps), an offset set by
       ``+seed``, and before each later one by a fifth of the ``clk_l``
       period. No ``clk_l`` edge then meets a ``clk_h`` edge, and the five H
       to L switches, and the L to H switch after each, meet five phases of
       ``clk_l``, in both halves of the ``clk_h`` cycle. The run prints the
       phase at each H to L switch.
       The first switch each way stalls a word of the first sum readout. The
       receiver holds the next offered sum with ``res_ready`` low for 200 ns,
       and ``rate_sel`` changes
       inside that time. That word must not be withdrawn or changed, and
       ``res_mode`` must not change before it is taken. Each of the other
       eight switches waits at most 4 turns for an offered sum and then starts
       whether or not one is in flight. The front end moves to 51.15 Msps one
       to three samples before ``rate_sel`` rises and back to 102.3 Msps one
       to three samples after ``res_mode`` reports H. ``res_valid`` must stay
       low for 32 cycles of the new clock after ``res_mode`` changes
       (``+result_quiet_cycles`` sets the count). The run reads the FIFO
       level and ``DROPPED`` 16 turns after each switch and starts the next
       switch 4 turns later. Each switch must give one skip event marked as a
       switch and one mode event, ``DROPPED`` must not move, the FIFO level
       must not exceed the level before the switch by more than one, and the
       words since the switch must equal the reference's. After the last
       switch the next sum readout must come within 1,000 turns, and at least
       one word after the last switch must match the reference.

       The lost-dump counts of all active slots are read once, while the run
       drains. They count from each slot's start, so they cover the window
       and the switches, and their sum is printed as ``FIGURE dumps_lost``
       and must be 0. Over the whole run the results are bit-exact, and
       ``OVERRUN``, ``VIT_STATUS`` bits 31:8 (overrun pairs and dropped
       decoded words), the overrun bits of ``SYNC_STATUS`` and the overflow
       and lost-event bits of ``IRQ_STATUS``, read at the end, must be 0. The
       E5a hold shift is 15. The run ends before any channel has four symbol
       pairs, so it compares no decoded bit word
   * - ``resets``
       (``+bus_grid``)
     - Six decoded channels in lane 0, two E1 with memory codes of 17 chips
       and four E5a and E5b with Gold codes of 8 chips, on the common clock
       grid of ``+bus_grid``. Before the turns start, a sweep of 31 bus
       accesses reaches registers that the other runs leave alone: 16 reads
       compared with the reference or with fixed values, 9 writes (a code row
       and data word read back, counts cleared by a write, a decoder channel
       restart), and 6 accesses to holes and to the slot range beyond channel
       95, which must end with ERROR.

       Each reset is then applied alone in mid-traffic, bus first, then
       samples, then core. ``ahb_hresetn`` comes 200 turns after the sync turn
       with a slot read pending, which the master abandons. The slave must
       show ``ahb_hreadyout`` high and ``ahb_hresp`` and ``ahb_irq`` low, and
       a write to ``IRQ_ENABLE`` in the first cycle after the release must be
       accepted and take effect. ``smp_rst_n`` comes 40 turns later with a
       slot read pending, which completes. The turns stop, ``DROPPED`` reads
       0, an ``ID`` read in the first ``hclk`` cycle after the release
       completes, and the turns that follow take the third sample after the
       release. ``core_rst_n`` comes 120 turns later, asserted while a slot
       read waits with ``ahb_hreadyout`` low. That read and a read during the
       reset end with ERROR, and ``res_valid`` and ``res_mode`` stay low. A
       read in the first ``hclk`` cycle after the release ends with ERROR and
       a later one completes. ``DROPPED`` counts the reset's samples within
       three, and ``CTRL``, ``TURN_COUNT``, the band, decoder, sync and
       secondary-code registers and the slot and collector registers of
       channel 30 read their reset values. Channels 0 to 2 are then
       reprogrammed, with the memory codes kept in the SRAMs, and run for
       about 300 turns more. The results are bit-exact before and after each
       reset, and no dump is lost
   * - ``review``
       (``+turns=1950 +aligned``)
     - An E1 channel with a memory code of 3 chips, an E5a channel with a
       Gold code of 4 chips and an E5b channel with one of 8 chips, each
       decoded by the Viterbi decoder, a twin of each with hard decisions,
       and a full-scale E5a data signal with 20-epoch symbols at a hold shift
       of 0. The joined prompt of every twin must be 1.8 to 2.2 times the
       pilot's own prompt and within 10 degrees of its phase, the decoded
       channels being judged after their first interval. The short codes let
       the data code correlate with the pilot, which turns the joined prompt
       by a few degrees. The full-scale symbols must reach the limit of the
       holds. From the eighth decoded word of a clean channel on, the decoded
       bits must be the bits sent, and the E1 code of 3 chips brings the
       third such word within the run. The front end runs 1.5% fast with
       ``SKIP_LEVEL`` at 10, so the FIFO reaches the skip level about every
       170 turns, and the results must stay bit-exact across those skip turns

``+test=mode_switch`` runs the switches of ``workload`` without its window,
and ``+no_switch`` leaves them out of ``workload``. ``+test=reset_core``,
``+test=reset_smp`` and ``+test=reset_ahb`` apply one reset each to a load of
12 channels, at the clock phases of the other plusargs. None of these is a
sign-off run.

``+test=bus_reset_late_answer`` checks that an access abandoned at
``ahb_hresetn`` cannot answer a later one. Channels 0 to 23 run E1 codes of
32 chips in step with hard decisions, so their pairs reach the decoder
together every second epoch, and the other 72 slots hold known
``CARR_FREQ`` values. The run abandons five accesses while they wait with
``ahb_hreadyout`` low: three ``VIT_CHANNEL`` reads in turn while the decoder
is busy with the pairs, and a slot ``STATUS`` read held by each of two mode
switches (H to L and back). ``ahb_hresetn`` is asserted 2 to 20 ``hclk`` cycles into the
data phase and held 2 to 6 cycles, both set by ``+seed``. From the first
cycle after each release, 160 back-to-back accesses to the idle slots'
``CARR_FREQ``, every fourth a write, must end with OKAY, and every read must
return its own register. The results are bit-exact, and no dump is lost. It
is not a sign-off run.

Two decoder cases, which ``make bench-cases`` runs with the plusargs listed in
``tests/top_cases.txt``, are not sign-off runs either. In
``+test=decoder_phase`` five E5b channels carry clean full-scale data with one
epoch a symbol and one pair an interval, and ``VIT_CONTROL`` is 0x00000408.
Each channel opens on the second symbol of a pair (``STATE`` 0x3FF01F7F), so
every pair is one symbol off. ``VIT_CHANNEL`` of each channel is read every 80
turns until it has decoded 66 pairs, and its phase must move exactly once,
to 1. In ``+test=decoder_control`` sixteen such channels with codes of 8 chips
run in step with ``hard`` clear, so their pairs reach the decoder together
every second epoch, and ``INVERT`` is toggled 0 to 60 turns after six of those
epochs. Every joined prompt must be the one that a single value of ``INVERT``
gives for its pair. The reference decodes each pair that arrives from 80 turns
before a write to the turn after it with both values and keeps every channel
state whose decision gives the design's prompt sum. The run does not compare
decoded bit words, and each channel's ``VIT_CHANNEL`` must equal one of the
states kept for it.

Every channel sends its symbol pairs to the decoder, so in every run a
channel's next pair, and for a decoded channel its next epoch, must come after
the decision (see the decoder's schedule). A turn of mode L takes two code
steps, so mode L sets the limit. The runs are loaded as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Channels (run)
     - Code, rate
     - Epoch in mode L
     - Limit on the epoch or pair
   * - 24, 36, 48, 60, E1 decoded (``workload``)
     - 64 chips, 0.1 chip a step
     - 317 turns
     - 296 turns for one epoch
   * - Other E1, hard (``workload``)
     - 32 chips, 0.1
     - 158 turns
     - 296 turns for a pair of 2 epochs
   * - E5a and E5b, hard (``workload``)
     - 16 chips, 0.1
     - 79 turns
     - 296 turns for a pair of 4 or 8 epochs
   * - 6 decoded channels, 3 after the core reset (``resets``, mode H only)
     - 17 and 8 chips, 0.124
     - 64 turns in mode H
     - 19 turns for one epoch with 6 channels pending
   * - 7 channels (``review``, mode H only)
     - 3 to 8 chips, 0.124
     - 24 turns in mode H
     - 22 turns for one epoch with 7 channels pending
   * - 24 E1 channels, hard (``bus_reset_late_answer``)
     - 32 chips, 0.124
     - 129 turns
     - 74 turns for a pair of 2 epochs with 24 channels pending

The limit of 296 turns is the decoder's bound of 3,552 cycles with all 96
channels pending, and the limits of 19 and 22 turns follow from the same
schedule with 6 and 7 channels pending. A skip turn shortens an epoch by at
most three turns. In ``workload`` a switch skip comes 30 to 41 turns after the
one before (see the results below), so one epoch of a decoded E1 channel can
hold several of them, and in ``review`` the decoded E1 channel has a margin
of 2.6 turns (an epoch of 24.2 turns against 21.6) against a skip at the skip
level about every 170 turns. Neither
margin is shown to cover its skips, so these runs rest on their checks that
``VIT_STATUS`` reports no overrun pair and that every joined sum equals the
model's. A decoded E5a or E5b channel would need an epoch of 296 turns in mode
L and would not end a pair within ``workload``, so decoded E5 joins are run in
``review`` only.

Top testbench results
---------------------

The table gives the bench check of ``signoff run signoff/corr_top.toml --only
bench,coverage`` on commit 305af98 (Verilator 5.046, built by the sign-off
command). Wall times are those of each run, without the build. All three runs
pass, and the bench check passes all 10 of its items.

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 62

   * - Run
     - Wall (s)
     - Verdict
     - Findings
   * - ``workload``
     - 21.4
     - PASS
     - ``FIGURE cycles_per_sample 11.99`` (602 turns in 5,875.5 ns, which is
       12 within the resolution of the two reads, about 0.02 over 600 turns)
       and ``FIGURE dumps_lost 0``. 1,059 turns with 10 skip turns, and 468
       sums and 3 sync words bit-exact, with ``VIT_STATUS`` bits 31:8 at 0
       and no decoded bit word. The stalled sums were taken 186.8 and 203.5
       ns after ``rate_sel`` changed, and ``res_mode`` followed at 235.2 and
       262.1 ns. The other switches take 48.0 to 60.2 ns from ``rate_sel`` to
       ``res_mode``, and ``res_valid`` rose 33 cycles of the new clock after
       ``res_mode`` at every switch. A sum was offered at switches 2 and 3,
       and switches 4 to 9 found no readout in flight. 291 words matched the
       reference after the last switch. 316 epochs of lanes 2k and 2k + 1 met
       at one sum bank, and the 45 aligned pairs without acquisition sent
       equal numbers of sums
   * - ``resets``
     - 6.6
     - PASS
     - The register sweep ends without an error. 9 accesses end with ERROR,
       6 in the sweep and 3 around the core reset. The turns stopped at turn
       246 in the sample reset. ``DROPPED`` reads 4 for 2 samples written in
       the core reset. 18 sums bit-exact over the run
   * - ``review``
     - 10.7
     - PASS
     - 44 joined prompts of 1.98 to 2.00 times the pilot's prompt within 7.9
       degrees, 2 hold updates at the 16-bit limit, 12 decoded bits equal to
       the bits sent, 9 skip turns at the skip level, and 144 sums and 20 bit
       words bit-exact. The decoded E5a channel ends no interval after its
       first, so its joined prompt is not judged

A later change to the bench added checks for the mutants that these runs
missed. The ``resets`` run adds channel 85, alone in lane 7, and channel 41 as
an E1 channel with a compared sum, reads every slot's lost count before the
core reset, checks each decoder status against its reset value after it, and
checks the ``sync_armed`` bit of ``STATUS`` before the first arm and after
every drain. The ``review`` run reads back both frequency registers of every
active slot and adds channels 4 and 17, whose hard-decision symbols vary from
pair to pair, so 40 decoded bit words are compared. With these checks the
mutant check caught 26 of 30 drawn mutants and 16 of 20 in control logic, on
the RTL before commit 5d740fb. The three runs then took 37.3 s. The table
above predates these checks.

The FIFO level falls at the switches because the front end runs at 51.15 Msps
while the wheel still runs in mode H, before an H to L switch and after an L
to H switch, as the mode switch requires. Once the level is 0 the router waits
for each sample, so a turn can start later than 12 cycles after the one before
until the level builds up again. The level fell from 3 to 1 at the first
switch and from 1 to 0 at the second, and it was 0 before each later switch
and 0 after it, except 1 after switch 6.

The three runs took 37.9 s together in that check (21.4, 6.6 and 10.7 s in
the order of the table), within the 40 s that the sign-off command allows for
the testbench. The bench of five runs that it replaces, with each reset in a
run of its own, took 89.6 s in the same check. About 28 us of the workload's
44 us of simulated time is the configuration of 96 channels through 1,034 bus
accesses. The coverage check of the same run counts 96.1% of the lines (2,739
of 2,851) and 92.9% of the branches (1,129 of 1,215) of ``corr_top`` and its
lanes, against the 90% that the sign-off configuration requires.

Each check of the testbench was seen to fail on a bad input while it was
written: the reference check on a port of an older model, the comparison and
the joined-prompt check on a signal model that took the data chip one chip
late and on a collector ``CTRL`` that set every E5b channel to E5a, the clock
phase check on a phase that began before the first edge, the quiet-time check
at every switch with ``+result_quiet_cycles=40``, and the check that
``res_mode`` waits for the stalled word while the testbench did not record the
time of the ``res_mode`` change. The meeting count and the equal sums of
aligned pairs have not been seen to fail, and neither have the register sweep
of ``resets`` and the two checks after the last switch of ``workload``, which
came with the three-run bench.

``make check-clock-mux-fails`` builds the testbench and the mux monitors on a
copy of ``corr_clock_mux`` whose ``clk_l`` side requests its clock without
waiting for ``clk_h`` and gates ``clk_l`` from its first synchroniser stage
(``tests/cases/damage_clock_mux.py``). In ``workload`` at seed 1, on commit
f2ca0f0 (whose ``clk_l`` left the grid at the start of the run, with the same
phases at the switches), every one of the nine monitors reports a runt low phase of 0.109 ns
and a high phase of 1.169 ns, while the testbench's own checks pass and the
run ends with ``BENCH PASS``.

The runs leave these points unchecked:

* They use short codes (3 to 64 chips), so an epoch lasts 24 to 634 turns
  rather than 1 or 4 ms, and the full-scale E5a symbol saturates the holds at
  a shift of 0 but is not the 29-bit symbol of a 1 ms epoch.
* The decision latency cannot be seen at the ports, so the runs do not show
  how close the decoder comes to its bound of 3,552 cycles, and the pairs of
  the 96 channels never all arrive together.
* ``workload`` ends before any channel has four symbol pairs, so no decoded
  bit word is compared under full load. ``review`` compares 20 decoded bit
  words with seven channels. ``workload`` has no decoded E5a or E5b channel,
  and its four decoded E1 channels carry noise, so their bits would not be
  checked against the bits sent in a longer run either.
* A ``workload`` run of the earlier five-run bench with ``+verilator+seed+3``
  dropped one decoded bit word (``VIT_STATUS`` 0x00010002) behind a slow
  result port, which this specification allows, and failed its no-drop check.
  The three-run bench has not been run at that seed.
* ``hclk`` changes only on ``clk_h`` edges in every sign-off run, so the bus
  bridge is never driven at free clock phases, and the bus reset is applied
  at one fixed phase. ``smp_clk`` moves against the core clock only in
  ``review``, whose front end runs fast. ``+test=reset_ahb`` without
  ``+aligned`` applies the bus reset at free phases, but it is not a sign-off
  run.
* Channel 30, whose slot and collector registers are read after the core
  reset in ``resets``, is never programmed in that run, so only the global
  registers show that the reset clears what was written. ``START_LEVEL`` and
  ``SKIP_LEVEL`` were written with their reset values before the reset.
* Six of the ten switches of ``workload`` ran without a readout in flight in
  the run above, because the eight switches that do not stall a word wait at
  most 4 turns for one.
* The decoded E5a channel of ``review`` ends no interval after its first, so
  its joined prompt is compared with the model but not judged against the
  pilot's.
* The 7-cycle path from a lane's dump register to the sum write is not
  measured by an assertion.
* The FIFO level after a switch is checked not to grow, not to equal the level
  before, because the front end's own rate change moves it.
* Runts are looked for at the nine mux outputs only by ``make
  check-clock-mux``, in ``workload`` at RTL. The sign-off runs judge a runt
  from the ports alone, and they pass on a mux that makes runts (above).
  ``resets``, with its core reset, ``review`` and the gate-level runs are not
  watched at the muxes by any check, and in ``resets`` and ``review``
  ``clk_l`` stays on the ``clk_h`` grid. In the zero-delay simulation a mux
  output is the clock of every register behind it, so the clock trees, their
  delays and jitter are not simulated. The two clocks meet at five relative
  phases, one for each H to L switch and the L to H switch after it.
* A mux whose ``clk_l`` side skips only its wait for ``clk_h`` and keeps both
  synchroniser stages should give no runt at a clock ratio of 2, because the
  ``clk_h`` side stops before the ``clk_l`` enable has passed two stages.
  This follows from the mux's timing and was not run. The runs therefore do
  not show that this wait is there.
* Scan, ``scan_mode`` and ``scan_en`` are held at 0, and ``ahb_irq`` is
  checked only for the sync-turn bit and across ``ahb_hresetn``.
* Configuration writes to a running slot, the disarm of a running slot and
  decisions for channels that are not waiting are not exercised at the top.
* The navigation message's interleaver is not modelled.

Lane testbench
--------------

``tb/corr_lane_tb.sv`` drives the ports of one ``corr_lane`` with its default
``TAPS`` and plays the top's side of every transfer. It compares each dump
word, code request and register read with ``tb/corr_ref_lane_pkg.sv``, a port
of ``model/slot.py``, and in the scripted runs also with the dump vectors that
``tests/cases/gen_lane_cases.py`` writes with ``model/slot.py``, so the port
and the model cannot drift apart unseen. It answers code requests and accepts
dump words after random delays, and it makes every access in the window
between two turns. Every run checks the following.

* Every dump word equals the reference's next word in port order, epoch count
  included, and no word is left over.
* Each code request has the satellite and segment of the reference's next
  request of that slot, and every expected request is made.
* Every read between turns returns the reference's value.
* ``cfg_ack`` comes exactly four cycles after ``cfg_valid``, with
  ``cfg_rdata`` 0 for a write, and no ``dump_valid`` or ``code_req_valid``
  comes before the lane has registered the previous accept or response.
* From a turn at cycle t in which slot s reaches an epoch with the engine
  otherwise idle, the first word leaves in cycle t + 9 + s.
* Every output changes on a rising edge of the selected clock, every pulse
  lasts exactly one period of it, and from the second cycle of a core reset no
  output pulse appears.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it checks
   * - ``e5_gold``
     - Gold data and pilot chips through every tap for two E5a and two E5b
       satellites, on the full 10,230-chip codes and on truncations of 300 to
       2,000 chips, mostly with 51.15 Msps rate tags, against the model
       vectors
   * - ``e1_memory``
     - Twelve memory-code slots with BOC(1,1) (one without), lengths of 30 to
       4,092 chips, segment refills with response delays up to 24 cycles, skip
       turns, and a stop, new satellite and restart of two slots, against the
       model vectors
   * - ``rate_skip``
     - Random rate tags and skip turns of 1 to 8 steps, then 300 skip turns
       alone with epochs on them, on Gold and memory-code slots
   * - ``cfg_collision``
     - Frequency writes landing before the epoch load of their slot and in the
       window after it, a stop on either side of an epoch, and arm and phase
       writes around the start, for slots 0, 1, 6 and 11. ``STATUS`` and
       ``CTRL`` of every slot are read while a stop is pending, and ``STATUS``
       again after a stop written to a stopped slot
   * - ``core_reset``
     - Four core resets with every transfer offered during the reset. The
       first comes after every slot has run a short code to a non-zero epoch
       count, after the last turn's write-back, and the other three at random
       points in mid-traffic. After a release in cycle n, a write in cycle
       n + 1 must be dropped and one in n + 2 taken, every register then reads
       its reset value, every register of every slot is given its own value
       and read back, and traffic restarts
   * - ``dump_pressure``
     - Accept delays growing to 8 cycles without a loss, then holds across two
       and five epochs of all twelve slots, so the lost counts reach 5, with ``STATUS`` read during the
       hold and after the drain, and a restart that clears the lost counts
   * - ``workload``
     - All twelve slots in sustained operation, six E1 and six E5, a turn every
       12 cycles, printing ``FIGURE cycles_per_sample`` and
       ``FIGURE dumps_lost``
   * - ``clock_switch``
     - 200 changes of ``clk_sel``, 8 with the lane idle as the top makes them
       and 192 with a turn, a read and dump words in flight at random phases
       of both clocks, then a core reset on ``clk_l`` with ``clk_sel`` held at
       1, after which the lane must run on ``clk_l`` again
   * - ``e1_full_scale``
     - A matched full-scale E1 epoch of 4,092 chips at 100 turns a chip
       (409,200 turns), whose prompt must exceed 24 signed bits. Run by hand
   * - ``e1_crossing``
     - The same with 2,798 chips, the shortest code whose prompt passes the
       24-bit limit. Run by hand

Faults put into a copy of the RTL made the runs fail that should catch them:
Gold feedback that ignores stage 1, a data-prompt BOC sign from the wrong code
phase bit, an ignored rate tag, skip turns that accumulate, a lost count that
never increments, an unreset ``cfg_valid`` input register, and a clock mux
that raises the ``clk_h`` enable without waiting for ``clk_l`` to stop. The
signoff mutant check then caught all 30 general and 20 control mutants drawn
in the lane (runs ``core_reset``, ``dump_pressure`` and ``cfg_collision``
answer the four that had survived its first draw). The sign-off coverage check
(``signoff run signoff/corr_lane.toml --only bench,coverage``) counts 99.6% of
the lane's lines (448 of 450) and 99.4% of its branches (180 of 181) covered by
the lane runs.

The lane runs leave these points unchecked:

* The lane's internal clock is not observed, so runts are looked for only in
  the registered outputs. A mux that raises the ``clk_l`` enable without
  waiting for ``clk_h`` to stop was not caught, because at a clock ratio of 2
  the ``clk_h`` side stops before two ``clk_l`` edges have passed its
  synchroniser.
* Scan is not exercised, and only the default ``TAPS`` is built.
* A late code response (``underrun``) is never provoked.
* The lost count's saturation at 255 is never reached.
* Memory codes of 16 chips or fewer and writes that land in the same cycle as
  a load point are not run.
* The order among slots of the code requests is not checked, only each slot's
  own order.
* The full-scale E1 epoch and the 24-bit crossing run only by hand.

Running the testbenches
-----------------------

The sign-off command runs the testbench runs that ``designs/corr_lane.json``
and ``designs/corr_top.json`` name. To run one by hand, build it with
Verilator from the repository root, with the cell and macro models of
``tb/models/`` ahead of the RTL:

.. code-block:: sh

   verilator --binary --timing -j 3 --top-module corr_top_tb \
     -Mdir build/bench_top/obj -o sim tb/models/*.v \
     rtl/common/corr_config_pkg.sv rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv \
     tb/corr_ref_lane_pkg.sv tb/corr_ref_top_pkg.sv tb/corr_top_tb.sv
   build/bench_top/obj/sim +test=workload +turns=600 +aligned +period_ns=0.8146

   verilator --binary --timing -j 2 --timescale 1ns/1ps --top-module corr_lane_tb \
     -Mdir build/bench_lane/obj rtl/common/*.sv rtl/lane/*.sv tb/models/*.v \
     tb/corr_ref_lane_pkg.sv tb/corr_lane_tb.sv
   build/bench_lane/obj/Vcorr_lane_tb +test=workload +period_ns=0.8146

A run prints its progress and ends with ``BENCH PASS`` or ``BENCH FAIL``. The
top testbench stops with a watchdog after ``+watchdog_us`` of simulated time
(400 by default), ``+show_channel=N`` prints every word of channel N, and
``+hard`` makes every channel use hard decisions, which takes the decoder's
signs out of a run.
In the lane testbench ``+seed=N`` seeds the random delays and settings. After
a change of ``model/`` or of ``TAPS``, regenerate the case files with
``python3 tests/cases/gen_top_cases.py`` and ``python3
tests/cases/gen_lane_cases.py``.
