=========
Interface
=========

Cluj-CORR has three interfaces at its top level: the front-end sample stream,
the AHB-Lite register slave and the result stream. Each lane partition has
four towards the top: samples, configuration, code segments and dumps. All
buses are little-endian and every signed field is two's complement. A pulse is
high for exactly one cycle of the named clock. "Core clock" means ``clk_h`` in
mode H and ``clk_l`` in mode L.


corr_top ports
==============

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 12 53

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``smp_clk``
     - in
     - 1
     -
     - Front-end sample clock, 102.3 MHz in mode H and 51.15 MHz in mode L
   * - ``smp_rst_n``
     - in
     - 1
     -
     - Sample-domain reset, active low, asynchronous assertion
   * - ``smp_data``
     - in
     - 32
     - ``smp_clk``
     - Four complex samples. Stream s is bits 8s+7 to 8s, with Q[3:0] in
       the upper nibble and I[3:0] in the lower nibble
   * - ``smp_rate``
     - in
     - 1
     - ``smp_clk``
     - Rate at which this sample was taken: 0 for 102.3 Msps, 1 for 51.15
       Msps
   * - ``clk_h``
     - in
     - 1
     -
     - Core clock for mode H, 1,227.6 MHz
   * - ``clk_l``
     - in
     - 1
     -
     - Core clock for mode L, 613.8 MHz
   * - ``scan_clk``
     - in
     - 1
     -
     - Scan shift clock, 100 MHz
   * - ``core_rst_n``
     - in
     - 1
     -
     - Core reset, active low, asynchronous assertion
   * - ``rate_sel``
     - in
     - 1
     - none
     - Mode request: 0 for H, 1 for L. Asynchronous
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 selects ``scan_clk`` in every clock mux
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - Scan shift enable
   * - ``scan_in``
     - in
     - 20
     - ``scan_clk``
     - Scan chain inputs. Chains 2k and 2k+1 run through lane k, chains 16
       to 19 through the top's own flops
   * - ``scan_out``
     - out
     - 20
     - ``scan_clk``
     - Scan chain outputs
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 400 MHz
   * - ``ahb_hresetn``
     - in
     - 1
     -
     - AHB reset, active low, asynchronous assertion
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``ahb_irq``
     - out
     - 1
     - ``hclk``
     - Interrupt, level, active high
   * - ``res_data``
     - out
     - 128
     - core
     - Result word
   * - ``res_valid``
     - out
     - 1
     - core
     - ``res_data`` holds a word
   * - ``res_ready``
     - in
     - 1
     - core
     - The receiver takes the word in this cycle
   * - ``res_mode``
     - out
     - 1
     - core
     - Clock of the result stream: 0 for ``clk_h``, 1 for ``clk_l``


corr_lane ports
===============

Every lane input goes to a flop first and every lane output comes from a flop.
The top puts one staging flop under the lane on every path in each direction,
so a signal takes two core cycles from the flop that drives it to the flop
that takes it across the boundary.

.. list-table::
   :header-rows: 1
   :widths: 26 6 7 61

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_h``, ``clk_l``, ``scan_clk``
     - in
     - 1
     - Clocks, as at the top
   * - ``clk_sel``
     - in
     - 1
     - 0 selects ``clk_h`` and 1 ``clk_l``, from the top's mode controller
   * - ``core_rst_n``
     - in
     - 1
     - Raw core reset. The lane synchronises it after its own mux
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     - As at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - Scan chains of this lane
   * - ``sample_start``
     - in
     - 1
     - Pulse: start a wheel turn with the sample below
   * - ``sample_data``
     - in
     - 32
     - Sample, as ``smp_data``
   * - ``sample_rate``
     - in
     - 1
     - 0: the turn advances the NCOs by one step, 1: by two steps
   * - ``sample_skip``
     - in
     - 4
     - 0 for a normal turn. 1 to 8 for a skip turn, which advances the
       NCOs by that many steps and accumulates nothing
   * - ``sample_sync``
     - in
     - 1
     - With ``sample_start``: every armed slot starts in this turn
   * - ``cfg_valid``
     - in
     - 1
     - Pulse: a configuration access
   * - ``cfg_write``
     - in
     - 1
     - 1 for a write
   * - ``cfg_slot``
     - in
     - 4
     - Slot, 0 to 11
   * - ``cfg_addr``
     - in
     - 4
     - Slot register number
   * - ``cfg_wdata``
     - in
     - 32
     - Write data
   * - ``cfg_ack``
     - out
     - 1
     - Pulse: the access is done
   * - ``cfg_rdata``
     - out
     - 32
     - Read data with ``cfg_ack``, 0 for a write
   * - ``code_req_valid``
     - out
     - 1
     - Pulse: a code segment request
   * - ``code_req_slot``, ``code_req_sat``, ``code_req_segment``
     - out
     - 4, 4, 8
     - Slot, satellite and 16-chip segment number
   * - ``code_rsp_valid``
     - in
     - 1
     - Pulse: a code segment
   * - ``code_rsp_slot``
     - in
     - 4
     - Slot of the segment
   * - ``code_rsp_chips``
     - in
     - 32
     - Bits 15:0 data chips, bits 31:16 pilot chips. Bit j is chip
       16 x segment + j, and 1 means -1
   * - ``dump_valid``
     - out
     - 1
     - Pulse: a dump word
   * - ``dump_slot``, ``dump_tap``, ``dump_epoch``
     - out
     - 4, 3, 8
     - Slot, tap and the slot's epoch count modulo 256
   * - ``dump_i``, ``dump_q``
     - out
     - 26, 26
     - Signed accumulator values
   * - ``dump_accept``
     - in
     - 1
     - Pulse: the top has taken the last dump word

Lane transfers
--------------

Samples
   The router raises ``sample_start`` for one cycle with ``sample_data``,
   ``sample_rate``, ``sample_skip`` and ``sample_sync`` valid in the same
   cycle. Starts are at least 12 core cycles apart and the lane takes every
   one. There is no flow control. Every lane sees the same start in the same
   cycle, because each passes one staging flop.

Configuration
   The top raises ``cfg_valid`` for one cycle and waits for ``cfg_ack``
   before it sends the next access to the same lane. The lane answers every
   access with ``cfg_ack`` four cycles after ``cfg_valid``, with the read
   data, or 0 for a write, and takes the next access in the cycle after
   ``cfg_ack`` at the earliest. The cycle in which a write takes effect in
   the slot's pipeline is given in the specification's load points.

Code segments
   The lane raises ``code_req_valid`` for one cycle and has at most one
   request outstanding. The top answers each request with one
   ``code_rsp_valid`` pulse that carries the requested slot and its 32
   chips. The lane sends its next request only after the response.
   Pending requests leave the lane lowest slot first, and a slot's own
   requests leave in order. The response fills the buffer half that the
   request was made for.

Dumps
   The lane raises ``dump_valid`` for one cycle with one dump word and has at
   most one word outstanding. The top buffers the word and returns one
   ``dump_accept`` pulse when it has taken it, and only then may the lane
   send its next word. A slot's words leave in tap order, 0 first, and slots
   leave in the order of their epochs. ``dump_epoch`` is the slot's epoch
   count before the epoch's increment (0 for the first dump after start).

The lane takes nothing while its reset is asserted. Its input pulse registers
are reset with the lane, and the lane leaves reset through its own
synchroniser on its mux output, so a transfer presented in the cycle after
the release (cycle n + 1 for a release in cycle n) is dropped and one in cycle
n + 2 is taken. The top sends nothing across the boundary during a core reset,
because it is in reset too.

Top transfers
=============

Samples
-------

The block takes ``smp_data`` and ``smp_rate`` on every rising edge of
``smp_clk`` while neither ``smp_rst_n`` nor ``core_rst_n`` is asserted. There
is no flow control. A sample that finds the 16-entry FIFO full, or arrives
while the core is in reset, is dropped and counted in ``DROPPED``. The router
turns at most one sample every 12 core cycles, so the front end must not send
faster than 102.3 Msps in mode H or 51.15 Msps in mode L, and during a mode
switch it must send at 51.15 Msps (see the specification's mode switch). A
slow drift above these rates is allowed when ``SKIP_LEVEL`` is below 16,
because skips at ``SKIP_LEVEL`` remove it.

AHB-Lite slave
--------------

The slave follows AHB-Lite. It takes an address phase when ``ahb_hsel`` and
``ahb_hready`` are high and ``ahb_htrans`` is NONSEQ or SEQ, and it takes one
transfer at a time, holding ``ahb_hreadyout`` low until the access is done. A
transfer that is not a 32-bit aligned word, that addresses no register, or
that meets a core reset ends with the usual two-cycle ERROR response
(``ahb_hresp`` high with ``ahb_hreadyout`` low, then both high). Read data are
valid in the cycle in which ``ahb_hreadyout`` returns high. A write has taken
effect in its unit when its transfer ends. Bursts are taken as single
transfers. ``ahb_irq`` is high while any bit of ``IRQ_STATUS`` is set whose
``IRQ_ENABLE`` bit is set.

Result stream
-------------

``res_valid`` and ``res_ready`` follow the usual valid and ready rule. A word
is taken in a cycle in which both are high. Once ``res_valid`` is high, it and
``res_data`` stay unchanged until the word is taken, except across a reset.
``res_ready`` may be high or low in any cycle and may depend on ``res_valid``.

``res_mode`` names the clock of every other ``res_*`` signal. It changes only
during a mode switch, while ``res_valid`` is low. After it changes,
``res_valid`` stays low and ``res_ready`` is ignored for 32 cycles of the new
clock, so the receiver has that long to move to the new clock.

The block offers at most one word per cycle. The collector, the decoder, the
sync unit and the event source are granted round-robin, so the order between
sources is free. Within one source, and for one channel, words leave in the
order in which they were produced.


Mode switch at the ports
========================

A change of ``rate_sel`` is seen at the ports in this order.

#. ``res_valid`` stays high until the offered word is taken, and no further
   word is offered. Samples and turns continue.
#. Turns stop, and the lanes' dump accepts, code responses and configuration
   transfers are held. An AHB access to a slot register waits meanwhile with
   ``ahb_hreadyout`` low. ``STATUS`` bit 1 (switching) is set.
#. The core clock changes. ``res_mode`` takes the new mode 19 cycles later, of
   which at least 16 are cycles of the new clock.
#. ``res_valid`` stays low and ``res_ready`` is ignored for 32 more cycles of
   the new clock. Turns resume at once with one skip turn, and an event word
   of code 1 (skip turn) and one of code 2 (mode change) are queued. While
   ``CTRL`` ``run`` is 0 the switch issues no skip turn and no code-1 event.
#. The result stream resumes on the new clock.

A further change of ``rate_sel`` during a switch is acted on after the switch
ends. A pulse shorter than two core cycles may be missed.


Resets at the ports
===================

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset asserted
     - Seen at the ports
   * - ``smp_rst_n``
     - Samples are not taken. The FIFO is emptied and the turns stop after
       the current one. After the release, turns resume when the FIFO holds
       ``START_LEVEL`` samples. ``DROPPED`` is cleared. AHB and result
       ports are unaffected
   * - ``core_rst_n``
     - Samples are dropped and counted. ``res_valid`` is low, ``res_ready``
       is ignored and ``res_mode`` is 0. An AHB access ends with ERROR, and
       ``ahb_irq`` goes low once the cleared interrupt state has crossed.
       The registers return to their reset values, except ``DROPPED`` and
       the fields listed as not reset, and the SRAM contents are kept
   * - ``ahb_hresetn``
     - ``ahb_hreadyout`` is high, ``ahb_hresp`` and ``ahb_irq`` are low, and
       no transfer is taken. Samples and results are unaffected

``core_rst_n`` and ``smp_rst_n`` are released through a two-flop
synchroniser on each clock that they reach, so the logic behind a port leaves
reset two to three cycles of that port's clock after the release. A transfer
in the first cycle after a release is handled as follows.

* The first two samples after ``smp_rst_n`` is released are not taken and not
  counted. The sample at the third rising edge of ``smp_clk`` is the first one
  written.
* An AHB access that starts within two ``hclk`` cycles after ``core_rst_n`` is
  released ends with ERROR, because the bridge's bus half is still in reset. A
  later access completes normally and waits with ``ahb_hreadyout`` low until
  the core half is out of reset.
* An AHB access that starts in the first cycle after ``ahb_hresetn`` is
  released is accepted. The slave takes ``ahb_hresetn`` as a synchronous
  reset, released on an ``hclk`` edge, and the access waits with
  ``ahb_hreadyout`` low until both halves of the bridge are out of reset and
  the unit of an access abandoned by the reset has answered, then completes
  normally.


Register map
============

Registers are 32 bits wide at byte addresses on ``ahb_haddr[15:0]``. Only word
accesses (``ahb_hsize`` = 2) are supported. An access to an address that is
not listed ends with an ERROR response. Fields that are not listed read as 0
and ignore writes.

.. list-table::
   :header-rows: 1

   * - Range
     - Content
   * - 0x0000 to 0x003F
     - Global control and status
   * - 0x0040 to 0x005F
     - Memory-code load
   * - 0x0080 to 0x00FF
     - Secondary codes and band parameters
   * - 0x0100 to 0x01FF
     - Decoder and sync global registers
   * - 0x1000 to 0x27FF
     - Lane slot registers, channel c at 0x1000 + 0x40 c
   * - 0x3000 to 0x3BFF
     - Collector channel registers, channel c at 0x3000 + 0x20 c
   * - 0x4000 to 0x4BFF
     - Decoder and sync channel registers, channel c at 0x4000 + 0x20 c

Global registers
----------------

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 12 54

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x434C4A43
     - Block identifier
   * - 0x04
     - ``CTRL``
     - RW
     - 0
     - [0] ``run``: the router issues turns. While 0 the FIFO is emptied
   * - 0x08
     - ``STATUS``
     - RO
     - 0
     - [0] mode (0 H, 1 L), [1] ``switching``, [2] ``running`` (turns are
       being issued), [3] ``sync_armed``, [12:8] FIFO level
   * - 0x0C
     - ``SYNC_TURN``
     - RW
     - 0
     - Turn number of the sync turn. A write arms the sync turn
   * - 0x10
     - ``TURN_COUNT``
     - RO
     - 0
     - Turns issued, normal and skip
   * - 0x14
     - ``START_LEVEL``
     - RW
     - 4
     - [4:0] FIFO level at which turns start, and to which a skip at the
       skip level returns it (minus one). At most 14, and at most 11 when
       the block switches modes
   * - 0x18
     - ``SKIP_LEVEL``
     - RW
     - 8
     - [4:0] FIFO level above which a turn becomes a skip turn
   * - 0x1C
     - ``DROPPED``
     - RO
     - 0
     - [15:0] samples dropped for a full FIFO or during a core reset,
       wrapping. Cleared only by ``smp_rst_n``
   * - 0x20
     - ``SKIP_COUNT``
     - RO
     - 0
     - [15:0] skip turns issued
   * - 0x24
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] sync turn issued, [1] skip turn, [2] mode change done, [3] FIFO
       overflow, [4] event lost. Writing 1 clears a bit
   * - 0x28
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [4:0] enables of the ``IRQ_STATUS`` bits

Addresses 0x2C to 0x3F end with ERROR. Writes to read-only registers are
ignored and end without error.

Memory-code load
----------------

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 10 54

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x40
     - ``MEMCODE_ROW``
     - RW
     - 0
     - [5:0] row within the satellite's 64 rows, [11:8] satellite, [16]
       half (0 data chips, 1 pilot chips)
   * - 0x44 to 0x50
     - ``MEMCODE_DATA0`` to ``MEMCODE_DATA3``
     - RW
     - not reset
     - Chip words. A write of ``MEMCODE_DATA3`` writes the row half named by
       ``MEMCODE_ROW``

Row r of satellite n holds chips 64 r to 64 r + 63, bit j of a half being chip
64 r + j, and a chip bit of 1 means -1. For the data half the chips come from
``MEMCODE_DATA0`` (chips 0 to 31 of the row) and ``MEMCODE_DATA1`` (chips 32
to 63). For the pilot half they come from ``MEMCODE_DATA2`` and
``MEMCODE_DATA3``, so for the data half you write ``MEMCODE_DATA0``,
``MEMCODE_DATA1`` and then ``MEMCODE_DATA3`` with any value. The write of
``MEMCODE_DATA3`` reads the row, replaces the named half and writes it back,
and is acknowledged after the SRAM write. Chips beyond the code length are
never read. Addresses 0x54 to 0x5F end with ERROR.

Slot registers
--------------

Channel c maps to slot c mod 12 of lane c div 12, and register r of the slot
is at 0x1000 + 0x40 c + 4 r. An access is carried to the lane as one
configuration transfer with ``cfg_addr`` = r. Registers 11 to 15 read as 0.

.. list-table::
   :header-rows: 1
   :widths: 6 18 10 12 54

   * - r
     - Name
     - Access
     - Reset
     - Fields
   * - 0
     - ``CTRL``
     - RW
     - 0
     - [0] ``arm``, [1] ``source`` (0 Gold, 1 memory code), [3:2]
       ``stream``, [4] ``boc`` (BOC(1,1) on every tap), [11:8]
       ``satellite`` of every segment request
   * - 1
     - ``CARR_FREQ``
     - RW, shadow
     - 0
     - Carrier phase step for one 102.3 Msps sample, in 2^-32 cycle
   * - 2
     - ``CARR_PHASE``
     - RW, live
     - 0
     - Carrier phase in 2^-32 cycle: the start value while stopped, the live
       phase while running
   * - 3
     - ``CODE_FREQ``
     - RW, shadow
     - 0
     - Code phase step for one 102.3 Msps sample, in 2^-32 chip, below 2^29
   * - 4
     - ``CODE_PHASE``
     - RW, live
     - 0
     - Code phase within the current chip, in 2^-32 chip: the fraction of
       chip 0 at start while stopped, the live phase while running
   * - 5
     - ``CODE_LEN``
     - RW, live
     - 0
     - [13:0] primary code length in chips, 3 to 16,383 for a Gold code and
       17 to 4,096 for a memory code
   * - 6
     - ``GOLD_R1``
     - RW, live
     - 0
     - [13:0] feedback taps of register 1, [29:16] its start state
   * - 7
     - ``GOLD_R2_DATA``
     - RW, live
     - 0
     - [13:0] taps and [29:16] start state of the data register 2
   * - 8
     - ``GOLD_R2_PILOT``
     - RW, live
     - 0
     - [13:0] taps and [29:16] start state of the pilot register 2
   * - 9
     - ``SPACING``
     - RW, live
     - 0
     - [7:0] tap spacing d in 1/256 chip
   * - 10
     - ``STATUS``
     - RO
     - 0
     - [0] ``armed``: waiting for a sync turn, [1] ``running``, [2]
       ``stopping``: stops after its next epoch's dump, [3] ``dump_full``:
       the dump registers hold a dump not yet sent, [4] ``underrun``: a
       memory-code chip was taken before its segment arrived (cleared at
       start), [15:8] epochs since start modulo 256, [23:16] dumps lost
       since start, saturating at 255

A live register is written at once while the slot is stopped. While the slot
runs, a write to it is ignored and it reads the slot's live value. The same
holds for ``CTRL`` bits 11:1, which read their live values. ``CTRL`` bit 0 is
always taken: 1 arms the slot (a running slot restarts at the next sync turn),
and 0 disarms it and stops a running slot after its next epoch's dump. An arm
cancels a pending stop. It reads 1 while the slot is armed or runs without a
pending stop. A shadow
register reads back the value written and is loaded into the slot at start and
at each epoch.

A Gold register shifts towards higher bit numbers. Its output is bit 13 (stage
14), and the parity of the bits selected by its taps enters bit 0. The data
chip is register 1 xor data register 2, and the pilot chip is register 1 xor
pilot register 2. A register is reloaded from its start state each time the
chip count wraps to 0.

Every slot register reads 0 after a core reset. Writes to ``STATUS``, to
registers 11 to 15 and to slots 12 to 15 of a lane are ignored, and those
locations read 0 (the AHB map has no addresses for slots 12 to 15). The
results are defined for every register value, but they are meaningful only
within the limits above and with ``sample_skip`` at most 8.

Collector registers
-------------------

Global collector registers.

.. list-table::
   :header-rows: 1
   :widths: 16 18 8 12 46

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0080
     - ``SEC_E1_PILOT``
     - RW
     - 0
     - [24:0] E1 pilot secondary code, bit k is chip k, 1 means -1
   * - 0x0084
     - ``SEC_E5A_DATA``
     - RW
     - 0
     - [19:0] E5a data secondary code
   * - 0x0088
     - ``SEC_E5B_DATA``
     - RW
     - 0
     - [3:0] E5b data secondary code
   * - 0x0090 to 0x009C
     - ``SEC_E5A_PILOT``
     - RW
     - 0
     - E5a pilot secondary code, chips 32w to 32w+31 in word w, chips 96
       to 99 in [3:0] of the last word
   * - 0x00A0 to 0x00AC
     - ``SEC_E5B_PILOT``
     - RW
     - 0
     - E5b pilot secondary code, as E5a
   * - 0x00C0, 0x00C4, 0x00C8
     - ``BAND_E1``, ``BAND_E5A``, ``BAND_E5B``
     - RW
     - 0x00000200, 0x00000113, 0x00000103
     - [4:0] epochs a symbol minus 1, [9:8] quarter turn of the data prompt
       (times 90 degrees), [19:16] right shift into the holds, [29:24]
       symbol pairs an interval minus 1
   * - 0x00D0
     - ``OVERRUN``
     - RW
     - 0
     - [15:0] readouts cut off because their buffer reopened before their
       last word was read, whether or not they had sent a word, saturating at
       65,535. A write clears it

Other addresses from 0x0080 to 0x00FF end with ERROR. Channel c has its
registers at 0x3000 + 0x20 c, and offsets 0x10 to 0x1C of a channel end with
ERROR. A channel register access waits for a free pipeline slot and is
answered a few cycles after the request, and a global access in the next
cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CTRL``
     - RW
     - 0
     - [1:0] band (0 E1, 1 E5a, 2 E5b, 3 treated as E1), [4] ``hard``: use
       the symbols' own hard decisions at the join, [8] ``acquisition``:
       send the prompt to the sync unit and leave the pilot taps unwiped,
       [9] ``found`` (read only): the sync unit has set the secondary-code
       phase. A write clears ``found``
   * - 0x04
     - ``AIDING_RATE``
     - RW
     - 0
     - [23:0] signed aiding phase step per epoch, for the E1 carrier, in
       2^-24 cycle. The step applied is rate x ratio / 65,536 (floor), with
       ratio 65,536 for E1, 48,940 for E5a and 50,216 for E5b
   * - 0x08
     - ``AIDING_PHASE``
     - RW
     - 0
     - [23:0] aiding phase in 2^-24 cycle of the channel's carrier. Bits
       23:16 select the rotation
   * - 0x0C
     - ``STATE``
     - RW
     - 0x3FF11F7F
     - [6:0] pilot secondary chip, [12:8] epoch within the symbol, [16]
       symbol within the pair, [23:20] interval count, [29:24] pair within
       the interval, all of the latest epoch. The reset value, every field
       all ones, makes the channel's next epoch the first of interval 0 in
       buffer A at pilot chip 0

Decoder and sync registers
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 18 8 12 46

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0100
     - ``VIT_CONTROL``
     - RW
     - 0x00000A00
     - [3:0] ``SHIFT`` of the soft symbols before they are limited to -3 to
       3, [4] ``INVERT``: the second code symbol is inverted, [14:8]
       ``THRESHOLD`` of the best-metric growth over 16 steps at which the pair
       phase moves
   * - 0x0104
     - ``VIT_STATUS``
     - RW
     - 0
     - [0] clearing the memories after reset (read only), [1] idle: no pair
       pending or in the engine, no decision or traceback under way and no
       register access waiting (read only), [15:8] overrun pairs, [23:16]
       dropped result words, both saturating at 255. A write clears both
       counts
   * - 0x0180
     - ``SYNC_CONTROL``
     - RW
     - 0x00002000
     - [4:0] ``SHIFT`` of the prompt, [15:8] ``EPOCHS`` per search (0 means
       256). Change ``EPOCHS`` only while no context is enabled
   * - 0x0184
     - ``SYNC_STATUS``
     - RW
     - 0
     - [15:0] ``ENABLE`` of each context (read only), [31:16] ``OVERRUN`` of
       each context. Writing 1 to an ``OVERRUN`` bit clears it
   * - 0x0188
     - ``SYNC_DROPPED``
     - RW
     - 0
     - [7:0] sync result words dropped because the previous one still waited,
       saturating. A write clears it
   * - 0x01C0 + 4k
     - ``SYNC_CONTEXT`` k (k = 0 to 15)
     - RW
     - ``ENABLE`` 0, other fields not reset
     - [6:0] ``CHANNEL``, [9:8] ``CODE`` (0 E1 pilot, 1 E5a pilot, 2 or 3
       E5b pilot), [16] ``ENABLE``. A write with ``ENABLE`` set starts a new
       search, and the context clears ``ENABLE`` when it reports

Other words from 0x0100 to 0x01FF end with ERROR.

Channel c of the decoder has one register at 0x4000 + 0x20 c. Other offsets in
the channel's 0x20 bytes end with ERROR.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``VIT_CHANNEL``
     - RW
     - 0
     - Write: [0] = 1 restarts the channel, clearing its metric and survivor
       rows. Read: [4:0] step number, [7:5] held symbol, [14:8] best metric
       at the start of the window, [15] pair phase

A ``VIT_CHANNEL`` access waits until no pair is pending and no traceback
runs, then takes 8 cycles for a restart or 5 for a read. Pairs that arrive
before the access starts are decoded before the restart.


Result words
============

Every result word carries its kind in ``res_data[127:124]`` and, where it
belongs to a channel, the channel number in ``res_data[123:117]``.

.. list-table::
   :header-rows: 1

   * - Kind
     - Content
   * - 1
     - Coherent sum
   * - 2
     - Decoded bits
   * - 3
     - Secondary-code sync
   * - 4
     - Event

Coherent sum (kind 1)
---------------------

When the last symbol pair of a coherent interval has been joined, the
collector closes the channel's buffer and sends one word for each of the
channel's ``TAPS`` - 1 sums, in sum order (sum k is pilot tap k, so sum
(``TAPS`` - 2) div 2 is the joined prompt).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 127:124
     - 1
   * - 123:117
     - Channel
   * - 116:114
     - Sum index k
   * - 113:110
     - Count of the interval that was closed, modulo 16
   * - 109:64
     - 0
   * - 63:32
     - I, signed
   * - 31:0
     - Q, signed

Decoded bits (kind 2)
---------------------

After every fourth trellis step of a channel the decoder traces back 32 steps
and sends the decoded inputs of the four oldest steps. The first seven words
after a channel restart carry no decoded data, and the bits of the window in
which the pair phase moves are not valid.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 127:124
     - 2
   * - 123:117
     - Channel
   * - 116
     - Pair phase bit used for the newest step
   * - 115:111
     - Step number n of the newest step, modulo 32 (n mod 4 is 3)
   * - 110:4
     - 0
   * - 3:0
     - Decoded bits of steps n - 31 (bit 0) to n - 28 (bit 3)

Secondary-code sync (kind 3)
----------------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 127:124
     - 3
   * - 123:117
     - Channel
   * - 116:110
     - Secondary-code chip of the channel's next epoch
   * - 109:103
     - Winning hypothesis
   * - 102:100
     - 0
   * - 99:96
     - Context number
   * - 95:16
     - 0
   * - 15:0
     - Metric of the winning hypothesis, signed

Event (kind 4)
--------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 127:124
     - 4
   * - 123:112
     - 0
   * - 111:108
     - Event code: 1 skip turn, 2 mode change, 3 FIFO overflow
   * - 107:96
     - 0
   * - 95:64
     - Turn number: that of the skip turn, or that of the next turn for a
       mode change or an overflow
   * - 63:16
     - 0
   * - 15:0
     - Code 1: [8] 1 for the skip turn of a mode switch, 0 for one at the
       skip level, [6:4] samples discarded, [3:0] steps skipped.
       Code 2: [0] the new mode (0 H, 1 L). Code 3: samples dropped for a
       full FIFO since the last overflow report, saturating at 65,535.
       Drops while an overflow report is pending are added to it, so no
       overflow report is lost

The event source holds one pending event of each code. A skip-turn or
mode-change event that finds its own code still pending, because the result
port is stalled, is lost. The pending event is kept and sent, and every lost
event sets ``IRQ_STATUS`` bit 4, also after the bit has been cleared. An
overflow report is never lost, because the samples dropped while it is pending
are added to its count.


Concurrent requests
===================

The table gives the outcome wherever two requests can meet on one address or
resource, or states that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Requests
     - Resource
     - Outcome
   * - A slot register write and the wheel's own update of that slot
     - Slot state
     - A write presented on ``cfg_valid`` in cycle c lands at the end of
       cycle c + 1. For a turn that starts at the lane port in cycle t, slot
       s starts at the end of cycle t + 1 + s and takes its epoch loads and
       write-back at the end of cycle t + 5 + s. A live register written
       while the slot runs keeps its live value. A frequency write reaches
       the shadow and is loaded at the next start or epoch. A write
       presented in cycles t + 5 + s to t + 11 + s acts exactly as the
       reference model's write between two turns.
   * - A ``CTRL`` write with ``arm`` clear and the slot's epoch
     - Slot run state
     - The slot stops at the first epoch whose load point (the end of cycle
       t + 5 + s) comes after the write has landed (the end of cycle c + 1),
       after that epoch's dump.
   * - A slot's epoch while its dump registers still hold the previous epoch
     - Dump registers
     - The new dump is lost and counted in ``STATUS`` (lost dumps), and the
       accumulators are cleared as usual.
   * - Dump words of lanes 2k and 2k+1 for sum macro k
     - Sum SRAM k
     - Both are summed. The collector serves the lanes' capture registers in
       turn, and the other word waits in its capture register, which delays
       that lane's accept. The order between the two lanes is free, because
       their channels use different rows.
   * - A collector channel register write and a dump of the same channel
     - Collector channel state
     - The write takes effect between two operations of that channel,
       because a register access waits while an operation of the same channel
       is in the pipeline, and the lane's words wait while the access is.
       Every dump word is an operation, so a write can land between two words
       of one epoch, and the epoch then uses the old value for its earlier
       words and the new one for the later. Whether it lands before or after a
       given word is free, so write the aiding registers between the
       channel's epochs when the outcome matters. Without ``hard`` the join
       of a pair waits for the decision, which comes up to 3,552 cycles after
       the pair is sent, and every join decides the close from ``STATE`` as
       it then stands, so a ``STATE`` write before the join is used by the
       join. Write ``STATE`` at least 3,600 core cycles after the channel's
       last epoch and before its next one, for example while its slot is
       stopped.
   * - A lane word that needs its sum bank in the cycle in which the add stage
       writes it
     - Sum SRAM
     - The word waits one cycle in its capture register.
   * - A collector global register write and a dump word in flight
     - Secondary codes and band registers
     - The word may use the old or the new value. Program the codes and band
       registers before the channels of that band start. The join is an
       operation of its own and decides the close again, so a change of a
       ``BAND_*`` register while the band's channels run can also move the end
       of an interval.
   * - A sync answer and tap 0 of the same channel
     - Collector channel state
     - A tap 0 taken before the answer arrived advances first, and the answer
       then sets the pilot chip. A tap 0 taken later advances from the
       reported chip. The two cannot meet when the answer comes within one
       epoch.
   * - Code requests of several lanes
     - Code SRAMs
     - Every request is answered. Grants go round-robin, one per cycle,
       starting after the lane granted last, so the order between lanes is free
       and a lane waits at most seven grants.
   * - A ``MEMCODE_DATA3`` write and a segment read
     - Code SRAM
     - The load waits until no read is in flight and blocks grants for its
       three cycles, so the two never meet. A slot that streams the row being
       loaded gets either the old or the new chips.
   * - An AHB access during a core reset
     - AHB bridge
     - An access that is pending on the core side when ``core_rst_n`` is
       asserted, or that arrives while it is asserted, ends with ERROR. No
       register is written.
   * - An AHB access and ``ahb_hresetn``
     - AHB bridge
     - The transfer is abandoned. A write already issued on the core side may
       or may not take effect. Its answer is discarded, and the next access
       waits for that answer before it is issued.
   * - A result readout and a mode switch
     - Result port
     - The word offered on ``res_data`` when the switch starts is taken on the
       old clock before the halt. Words staged or not yet produced wait, and
       are sent on the new clock after the 32-cycle quiet time. No word is lost
       or repeated, and the order of words is kept.
   * - Configuration, code and dump transfers and a mode switch
     - Lane ports
     - They are held during the halt and released after the settle count. A
       dump word already sent by a lane is always taken and summed, and an
       accept that the collector gives during the hold reaches the lane when
       the hold ends.
   * - Words of several result sources
     - Result port
     - The sources are granted round-robin, so the order between sources is
       free. The words of one source leave in the order it produced them.
   * - A write of 1 to an ``IRQ_STATUS`` bit and a new event of that bit in the
       same cycle
     - ``IRQ_STATUS``
     - The bit stays set.
   * - A second skip-turn or mode-change event while the first of its code is
       still pending
     - Event source
     - The first event is kept and sent. The second is lost and sets
       ``IRQ_STATUS`` bit 4.
   * - A FIFO overflow while an overflow report is pending
     - Event source
     - The dropped samples are added to the pending report's count.
   * - A ``SYNC_TURN`` write for a turn number that has passed
     - Router
     - The sync turn waits until ``TURN_COUNT`` comes round to that number
       again, after 2^32 turns. Write a turn number ahead of ``TURN_COUNT``.
   * - The sync turn and a skip turn
     - Router
     - If the armed turn number falls on a skip turn, the sync moves to the
       next normal turn.
   * - A decision for a channel and that channel's next epoch
     - Data-prompt holds
     - The decision comes 29 cycles after the pair with the decoder idle and
       at most 3,552 cycles after it. The channel's next epoch must not reach
       the collector sooner than 3,600 core cycles after the pair was sent, so
       the holds are never reused before the join. The shortest epoch of a
       full-length code (1 ms, 102,300 turns) keeps this rule by far.
   * - A prompt for a sync context whose previous prompt still waits
     - Sync metrics
     - The new prompt replaces the waiting one and sets the context's
       ``OVERRUN`` bit. At one prompt per millisecond it cannot happen.
   * - A ``SYNC_CONTEXT`` write and the engine's update of that context
     - Sync context
     - The write waits until the update ends.
   * - A prompt in the cycle of a ``SYNC_CONTEXT`` write to its context
     - Sync context
     - The prompt is discarded.
   * - A ``SYNC_CONTEXT`` write while a prompt waits for that context
     - Sync context
     - The write discards the waiting prompt, so a search that the write
       aborts never answers, and one that it restarts begins with the next
       prompt.
   * - A search that ends while the previous sync result word still waits
     - Sync result word
     - The collector is answered, and the word is dropped and counted in
       ``SYNC_DROPPED``.
   * - A ``VIT_CONTROL`` write while the engine decodes a pair
     - Decoder engine
     - The pair is decoded with the ``INVERT`` and ``THRESHOLD`` of the cycle
       in which the engine took it, and the pairs that the engine takes after
       the write use the new values.
   * - A ``VIT_CHANNEL`` restart and pairs of that channel
     - Decoder channel state
     - Pairs that arrived before the access are decoded first, and pairs after
       it start from the cleared state.
   * - A decoded-bit word that finds the decoder's word queue of four full
     - Decoder result words
     - The word is dropped and counted in ``VIT_STATUS``. Decisions are not
       held up.
   * - A symbol pair for a channel whose previous pair is still pending in
       the decoder
     - Decoder pending entry
     - The new pair replaces the pending one, which gets no decision, and the
       overrun count in ``VIT_STATUS`` bits 15:8 increases. The collector sends
       the pairs of every channel, including those with ``hard`` set, so it
       cannot happen while each channel's next epoch comes at least 3,600 core
       cycles after its pair was sent.
   * - Symbol pairs of several channels
     - Decoder engine
     - Every pair is taken, in every cycle. The engine serves the pending
       channels round-robin, so pairs of different channels are answered in
       any order, and each channel's pairs in the order they arrived.
