Falun-RRI specification
=======================

Falun-RRI is the read return interleaver of one HBM3 channel in the memory controller of an AI training accelerator. It receives read data from the PHY over DFI for two pseudo-channels, stores each 32-byte sector in the slot that its command tag names, and sends each complete 128-byte line to one of four requesters as four beats, sector 0 first. The block is built in ASAP7 for a controller clock of 1.0 GHz and has three levels. The two lower levels are hardened as partitions.

.. list-table::
   :header-rows: 1
   :widths: 16 14 20 50

   * - Level
     - Module
     - Instances
     - Contents
   * - Slot bank
     - ``rri_bank``
     - ``u_bank0`` to ``u_bank3``
     - SLOTS slots of one line, ten SRAM macros, arrival masks, read scheduler, SEC-DED check
   * - Repack partition
     - ``rri_repack``
     - ``u_repack``
     - sixteen staging lines, 4x4 sector crossbar, one allocator per requester port
   * - Top
     - ``rri``
     -
     - DFI capture and SEC-DED encoders, spine, slot release, error counters, AHB-Lite register slave

The top ports and the registers are specified in the Falun-RRI interface document. The review of this plan is kept in the Falun-RRI design review.


Tags, slots and requesters
--------------------------

The 7-bit tag from the scheduler is split into fixed fields, and each level works on its own slice of it.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Field
     - Bits
     - Use
   * - bank
     - ``tag[1:0]``
     - slot bank that holds the line
   * - slot
     - ``tag[6:2]``
     - slot inside the bank, below SLOTS
   * - requester
     - ``tag[3:2]`` (``slot[1:0]``)
     - requester port that receives the line

SLOTS is a parameter of ``rri_pkg`` with the legal values 24, 28 and 32, and it is set to 32 (section Sizes and margins). Slot s of a bank belongs to requester ``s[1:0]``. At 32 slots a requester owns eight slots in each bank and 32 tags in all. A slot at or above SLOTS is a protocol error, which can only occur at 24 and 28.

Pseudo-channel 0 carries sectors 0 and 1 of a line and pseudo-channel 1 carries sectors 2 and 3, and ``sector[1]`` names the pseudo-channel. A bank has one column per pseudo-channel, and ``sector[0]`` selects the row inside the column. Bits 64k+63 to 64k of a sector form word k (k = 0 to 3), which is the unit of SEC-DED.


Pipeline
--------

Edges are rising edges of ``ctrl_clk``. Edge 1 is the edge that samples the last sector of a line at the DFI pins.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Edge
     - Level and place
     - Stage
   * - 1
     - top, south strip
     - DFI capture register
   * - 2
     - top, south strip
     - SEC-DED encode, protocol check, bank decode, spine launch register
   * - 3
     - bank, spine edge
     - bank input register
   * - 4
     - bank
     - arrival mask read and update, SRAM write, ready bit set
   * - 5
     - bank
     - read scheduler pick, first SRAM read (column 0, row ``{slot, 0}``)
   * - 6
     - bank
     - column select into the SRAM output register
   * - 7
     - bank, north edge
     - SEC-DED check and correction, status compare, beat register
   * - 8
     - repack, south edge
     - repack input register
   * - 9
     - repack
     - staging write (beat 0 present)
   * - 10
     - repack, north edge
     - allocator: credit check, bank pick, credit decrement, crossbar select registers
   * - 11
     - repack, north edge
     - port output register

Beat 0 is loaded into the port output register at edge 11 and is valid at the requester pins in the following cycle. The specification's limit is 13 cycles from a line's last sector at the DFI pins to its first beat at the requester pins. Edges 12 and 13 are kept for a mid-spine register in case placed timing needs one. Adding it changes this table, and no other stage may be added. Beats 1 to 3 follow in the next three cycles when credits allow.

The testbench reports the idle latency as the largest edge number, counted as above, at which the port output register takes beat 0 of an isolated line. It drives and samples the ctrl ports at falling edges of ``ctrl_clk``, so it sees beat 0 half a cycle after that register is loaded. The other timings that a user can see at the ports, such as those of credits, releases and counters, are given in the Falun-RRI interface, section Event timing.

The DFI side accepts two sectors per cycle (64 GB/s), which is more than the channel's 51.2 GB/s. A bank reads at most one line every four cycles (32 GB/s) and a requester port carries one beat per cycle (32 GB/s). The full rate therefore needs the traffic to be spread across banks and requesters. A bank stages one line per requester and frees it only after the line's last beat has left the port. One pair of bank and requester therefore carries about one line every 12 to 13 cycles (about 10 GB/s), an estimate from the edge table. The measured throughput is given in section Verification.


Slot bank
---------

.. list-table:: Ports of ``rri_bank``
   :header-rows: 1
   :widths: 36 8 8 48

   * - Port
     - Dir
     - Width
     - Function
   * - ``ctrl_clk``
     - in
     - 1
     -
   * - ``rst``
     - in
     - 1
     - synchronous, active high, from the top's distribution register
   * - ``scan_en``
     - in
     - 1
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - two chains, stitched after placement (``scan_out`` is tied low in the RTL)
   * - ``sp_pc0_valid``, ``sp_pc1_valid``
     - in
     - 1
     - sector for this bank on pseudo-channel p
   * - ``sp_pc0_slot``, ``sp_pc1_slot``
     - in
     - 5
     -
   * - ``sp_pc0_sector``, ``sp_pc1_sector``
     - in
     - 2
     - full sector index, already checked by the top
   * - ``sp_pc0_data``, ``sp_pc1_data``
     - in
     - 256
     -
   * - ``sp_pc0_check``, ``sp_pc1_check``
     - in
     - 32
     - check bits, byte k for word k
   * - ``bk_valid``
     - out
     - 1
     - one beat of a line
   * - ``bk_slot``
     - out
     - 5
     -
   * - ``bk_sector``
     - out
     - 2
     - beat index, equal to the sector index
   * - ``bk_data``
     - out
     - 256
     - corrected data
   * - ``bk_status``
     - out
     - 2
     - bit 0 corrected, bit 1 uncorrectable
   * - ``stg_free``
     - in
     - 4
     - pulse on bit r when the repack partition has freed this bank's staging line for requester r
   * - ``rel_valid``, ``rel_slot``
     - out
     - 1, 5
     - release of one slot
   * - ``ev_corr``, ``ev_uncorr``
     - out
     - 1, 1
     - pulse for a beat with a corrected or an uncorrectable error
   * - ``ev_dup``
     - out
     - 2
     - bit p: a duplicate sector on pseudo-channel p was dropped


All outputs come from registers. ``ev_corr`` and ``ev_uncorr`` follow the beat on ``bk_valid`` by one cycle, and ``bk_status`` is 00 while ``bk_valid`` is low.

Columns and SRAMs
~~~~~~~~~~~~~~~~~

Column p holds the sectors of pseudo-channel p in five ``fakeregfile_64x64`` macros (1R1W, 64 rows of 64 bits, synchronous read) behind the ``rri_sram`` wrapper. The row address is ``{slot, sector[0]}``. At 32 slots a column uses all 64 rows, and at 24 slots it uses 48.

.. list-table:: Word layout of a column
   :header-rows: 1
   :widths: 12 14 74

   * - Macro
     - Bits
     - Content
   * - 0 to 3
     - 63:0
     - data word 0 to 3
   * - 4
     - 31:0
     - check bits, byte k for word k
   * - 4
     - 39:32
     - status word ``{parity, sector[1:0], slot[4:0]}``, with bit 7 equal to the XOR of bits 6 to 0
   * - 4
     - 63:40
     - written as 0, and neither registered nor checked on the read side

The Verilog model of the macro in the platform has other ports and ORs new data into the old word. The project therefore models the macro itself, with the Liberty pin names. In this model a write replaces the row, ``wmask`` is tied to ones, a row written at one edge reads back from the next edge, and a read and a write of one row at the same edge is an error. The bank cannot produce that collision because the mask of a slot stays full from its last write until its release, and no sector is written to a full slot.

The ``wclk`` and ``rclk`` of each column are gated by its write and read enables through four ``rri_clock_gate`` cells per bank. The macro view charges energy on each clock transition (section SRAM power). The gates open whenever ``scan_en`` is high, so the macros' ``wen_in`` and ``ren_in`` are held low while it is high, which keeps scan shifting from writing the SRAMs.

Arrival masks and ready bits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slot has a four-bit arrival mask and a ready bit, both zero after reset. Between edges 3 and 4 the bank reads the mask bit of each valid sector. A sector whose bit is already set is a duplicate. It is dropped without an SRAM write and reported on ``ev_dup``.

The accepted sectors of both pseudo-channels are merged into the new mask, also when they name one slot. The mask register takes both writes at edge 4, so a sector of the same slot in the next cycle already sees them. A slot sets its ready bit when its mask turns from incomplete to 1111. Any number of slots can become ready in one cycle, because readiness is a bit per slot and is not queued.

The ready bit is cleared when the scheduler picks the slot. Because the mask is cleared only at release, a sector for a slot that was read but not yet released is a duplicate. This includes a sector checked in the cycle in which the release clears the mask.

Duplicates are detected only until the release. A later sector for the slot finds the mask clear and is written as a sector of the slot's next line, without a protocol event (Falun-RRI interface, section Meeting requests).

Read scheduler
~~~~~~~~~~~~~~

For each requester r the bank keeps a busy bit and the number of the staged slot. ``busy[r]`` is set from the pick of a line of requester r until that line's release. A slot s is eligible when ``ready[s]`` is set and ``busy[s[1:0]]`` is clear. The scheduler gives rotating priority to the requesters, starting after the last one picked, and inside a requester it uses a rotating pointer that starts after that requester's last picked slot. After reset requester 0 and its lowest slot come first. A pick sets ``busy[r]`` and the staged slot, and clears the ready bit.

A line is read in four consecutive cycles. Beat b comes from column ``b[1]``, row ``{slot, b[0]}``.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Beat
     - Column
     - Row
   * - 0
     - 0
     - ``{slot, 0}``
   * - 1
     - 0
     - ``{slot, 1}``
   * - 2
     - 1
     - ``{slot, 0}``
   * - 3
     - 1
     - ``{slot, 1}``

The next pick is allowed in the cycle after the fourth read. A bank therefore reads at most one line every four cycles.

Read path and SEC-DED
~~~~~~~~~~~~~~~~~~~~~

One edge after a read, the SRAM output register takes the selected column with the slot and the beat index. It holds 296 bits of the column (data, check bits and status word). At the next edge four (72,64) decoders and the status compare load the beat register, which drives ``bk_*``. Because the encoders sit in the top, the code also covers the spine.

The code is the (72,64) Hsiao code. Data bit i takes the i-th of the odd-weight columns in ascending order, which are the 56 columns of weight three followed by the first eight of weight five, and check bit j takes the column with only bit j set. The functions are in ``rri_pkg``. A single-bit error in the data or the check bits of a word is corrected, and a double-bit error is uncorrectable.

A beat is uncorrectable when a word has an uncorrectable error, or when its status word differs from ``{parity, beat, slot}`` of the line or fails parity. An uncorrectable beat carries all four words as read, without correction. A beat with a corrected word and an uncorrectable condition reports only the uncorrectable status. Each beat raises at most one event, ``ev_corr`` or ``ev_uncorr``. The status codes are those of the requester ports (Falun-RRI interface, section Requester ports).

Staging credit and slot release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The repack partition pulses ``stg_free[r]`` when the fourth beat of this bank's line for requester r has left its port. The bank registers the pulse and sets ``rel_pending[r]``. It picks a pending requester in rotating order, starting with requester 0 after reset, drives ``rel_valid`` and ``rel_slot`` with the staged slot from a register, and clears ``rel_pending[r]``, ``busy[r]`` and the slot's arrival mask at the edge that raises ``rel_valid``. A pulse on ``stg_free`` sampled at edge X gives ``rel_valid`` after edge X + 2 at the earliest. After each release the arbiter waits three cycles, so a bank releases at most one slot every four cycles, which the top's single holding register per bank relies on.

A tag is therefore released only after its line has left the block. The arrival mask is already clear when the release reaches the ``rel_tag`` pins, and a sector for the reused tag can follow the release at once.


Repack partition
----------------

.. list-table:: Ports of ``rri_repack`` (B and R = 0 to 3)
   :header-rows: 1
   :widths: 40 8 16 36

   * - Port
     - Dir
     - Width
     - Function
   * - ``ctrl_clk``, ``rst``, ``scan_en``
     - in
     - 1
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - eight chains
   * - ``bankB_valid``, ``bankB_slot``, ``bankB_sector``, ``bankB_data``, ``bankB_status``
     - in
     - 1, 5, 2, 256, 2
     - ``bk_*`` of bank B
   * - ``bankB_stg_free``
     - out
     - 4
     - ``stg_free`` of bank B
   * - ``reqR_valid``, ``reqR_data``, ``reqR_tag``, ``reqR_sector``, ``reqR_status``
     - out
     - 1, 256, 7, 2, 2
     - requester port R, through the top's north strip buffers
   * - ``reqR_credit``
     - in
     - 1
     - requester port R
   * - ``credit_countR``
     - out
     - 5
     - credit counter of port R, for the register read
   * - ``credit_overflow``
     - out
     - 1
     - pulse when a credit pulse was dropped at 31

Staging
~~~~~~~

The partition holds sixteen staging lines, one for each pair of bank and requester. Line (b, r) takes only lines of requester r from bank b. It holds four beats of 256 data bits and 2 status bits, a present bit per beat and all five bits of the slot number, so every tag bit at the port leaves a register. At edge 8 the repack input register takes the beat of each bank, and at edge 9 the beat is written into line (b, ``slot[1:0]``) at its beat index. Each beat entry has its own clock gate. The input register keeps the staging flops off the ports of the partition. Staging is therefore internal and can be gated.

A present bit is cleared at the edge that loads its beat into the port output register. A requester without credits can fill only its own four lines and does not block another requester. Because a bank stages at most one line per requester, two lines of one tag cannot be staged together.

Allocator and credits
~~~~~~~~~~~~~~~~~~~~~

Each requester port R has a five-bit credit counter of beats, zero after reset. ``reqR_credit`` is registered at the north edge, and a registered pulse adds one at the next edge. An increment and a decrement in one cycle cancel. A pulse that would take the count above 31 is dropped, except in a cycle in which the port also takes a credit for a beat, where the count stays at 31. ``credit_overflow`` is a single registered pulse in the cycle after a drop, also when several ports drop in the same cycle. Whether the count is zero is kept in a flop of its own, which keeps the compare out of the credit loop.

An idle port chooses among the banks whose line for it has beat 0 present and has not started. After reset bank 0 comes first, and after a start from bank b the order is b + 1 onward, with b last. At edge 10 the allocator checks the credit, picks the bank, decrements the credit and loads the crossbar select register and the beat counter, so the beats of a line can go out back to back. Each later beat needs its beat present and a credit, which it decrements. The start and beat conditions are kept as the named nets ``start_allowed`` and ``beat_allowed``, where the change of stepping A1 lands.

.. list-table:: Credit rules
   :header-rows: 1
   :widths: 14 36 50

   * - Stepping
     - A line starts when
     - A later beat
   * - A0
     - the port is idle and the credit is not zero
     - waits for a credit, and the port holds the started line meanwhile
   * - A1
     - the port is idle and the credit is at least 4
     - does not wait

In stepping A1 ``start_allowed`` reads bits 4 to 2 of the credit counter (credit of 4 or more) in place of the nonzero flag, and no register is added. The start is decided on the count before the edge. A pulse counted at the same edge is added but not seen by that start, so a port at three credits starts one edge after the edge that counts its fourth. A start leaves at least one credit for each later beat of its line. ``beat_allowed`` keeps the nonzero flag in both steppings and therefore never holds an A1 beat back, which an assertion in the port checks.

The port output register (edge 11) drives ``reqR_valid`` for one cycle per beat, with the staged data and status, ``reqR_tag = {slot, b}`` and ``reqR_sector`` equal to the beat index. While ``reqR_valid`` is low the other outputs of the port read zero, which users must treat as undefined. The beats of a line leave in order on one port and are not interleaved with another line. When beat 3 leaves line (b, R) the line is freed, and ``bankb_stg_free[R]`` is high in the same cycle in which ``reqR_valid`` shows beat 3. Lines of one requester from several banks leave in an order set by the rotating priority. The order within one tag is kept because a tag is not reused before its release.

Credit loop
~~~~~~~~~~~

The credit check, bank pick, credit decrement and select registers form a loop of one cycle at the north edge. Change a of stepping A1 enters this loop with up to three spare gates. They form the OR of counter bits 4 to 2 at the head of the start path, ahead of the start gate, and add nothing after it. A0 must keep at least 150 ps of setup slack at the slow corner on each path of the loop (section Sizes and margins). The paths are those from the credit counters, the present bits and the priority pointers to the credit counters, the select registers and the beat counters. Every register of the loop except the present bits stands in the band along the north edge (section Repack placement).


Top
---

DFI capture and encoders
~~~~~~~~~~~~~~~~~~~~~~~~

The capture registers sit next to the DFI pins and take both pseudo-channels at edge 1. At edge 2 the top encodes each 64-bit word (eight encoders), checks the sector index against the pseudo-channel and the slot against SLOTS, decodes the bank and loads the spine launch register. A sector that fails either check is dropped there and counted as one protocol event, also when both checks fail.

Spine
~~~~~

The launch register drives the four banks through the centre column. Data, check bits, slot and sector of each pseudo-channel go to all four banks on the same wires, and only the valid bits are decoded per bank. The spine therefore carries 598 wires instead of four copies. The path from the launch register to a bank input register is one cycle long and spans up to about 300 um. Repeaters for it stand in the spine.

Release merge
~~~~~~~~~~~~~

Each bank has a holding register at the top, loaded by its ``rel_valid``. In each cycle one held release is sent in rotating order, starting with bank 0 after reset, and ``rel_valid`` and ``rel_tag = {slot, bank}`` come from an output register. ``rel_tag`` is zero after reset and keeps the last released tag while ``rel_valid`` is low. When four banks release in one cycle, all four are held and leave in four consecutive cycles. One holding register per bank is enough because a bank releases at most one slot every four cycles.

Counters and status
~~~~~~~~~~~~~~~~~~~

The bank events, the top's protocol drops and ``credit_overflow`` are registered at the top, summed in a second register and counted at the third edge after the edge that raised them. The three 16-bit saturating counters, the status register, the credit counts and the event timing seen from the ports are specified in the Falun-RRI interface, sections Registers and Event timing. They all live in the ctrl domain. The credit counts are registered once before the read multiplexer, so a read returns a value one cycle old. The status bit for stepping A1 is bit 2, and its write data bit, write strobe and read multiplexer bit are present in A0. In A1 bit 2 is a sticky flag in one flop. It is set by the OR of the four bank events in their first register at the top (``uncorrectable_event``), one edge before ``UNCORR_COUNT`` counts them from the sum register. Writing one clears it, and a set at the edge of the clear wins, as for bits 0 and 1. It is reset like bits 0 and 1, synchronously by ``rst_registers`` from ``ctrl_rst_n``, through the input logic of the spare scan flop, which has no reset of its own. A reset wins over a set at the same edge, and ``fab_rst_n`` does not change the flag. No set event can reach the flag from the ports in the first cycle after a ctrl reset, so no test sets it in that cycle. In A0 bit 2 is tied to zero. A counter loads the value written to it, so write data bits 0 to 15 reach the ctrl domain.

Register slave and crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AHB-Lite slave runs on ``fab_clk`` and uses ``fab_rst_n`` directly. A transfer is captured into held address (``haddr[11:2]``), write data and direction registers, which have no reset, and ``HREADYOUT`` goes low. Only write data bits 15 to 0 are held, because no register takes more. ``htrans[0]`` is not used, so SEQ is taken like NONSEQ. The request then crosses to the ctrl domain as a four-phase handshake through ``rri_sync``:

1. The fab side raises ``req``.
2. The ctrl side sees ``req``, performs the access in one cycle, holds the read data in a register without reset and raises ``ack``.
3. The fab side sees ``ack``, completes the transfer and drops ``req``.
4. The ctrl side sees ``req`` low and drops ``ack``. The fab side waits for ``ack`` low before it raises the next request.

The write data is taken in the data phase. The ctrl side keeps a ready flag, which is low in its reset and rises at the first edge after it at which ``req`` is low. The fab side reads the flag through a synchronizer. While it reads low, a new transfer ends with ERROR, and so does a transfer in flight, also when ``ack`` is seen in the same cycle. After a reset of either domain the ctrl side takes a request only after it has seen ``req`` low once. The ctrl side also receives a synchronized copy of ``fab_rst_n``, which returns its half of the handshake to idle.

The held address and write data are stable for at least two ``ctrl_clk`` cycles before the ctrl side samples them, and the held read data for at least two ``fab_clk`` cycles before the fab side samples it. Every path between the clocks is therefore limited to 1.0 ns as a maximum delay with clock latency ignored, and is not checked for hold. The limit keeps the bits of a word well inside the synchronizer's delay of each other. ``ctrl_rst_n`` is limited to 1.0 ns into its synchronizer, and the ctrl copy of ``fab_rst_n`` to 2.25 ns, which is its 1.25 ns input budget and one ``ctrl_clk`` period.


Clocks, modes and resets
------------------------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 16 22 20 42

   * - Clock
     - Period
     - Shift mode
     - Logic
   * - ``ctrl_clk``
     - 1.0 ns
     - 10 ns
     - all but the register slave's fab side
   * - ``fab_clk``
     - 2.5 ns, asynchronous
     - 10 ns
     - AHB-Lite slave and its side of the crossing

Timing is closed at the slow corner (SS, 0.63 V, 100 C) with on-chip variation, and hold also at the fast corner. The clock uncertainty is 30 ps for setup and 8 ps for hold. SLVT cells are at most 32% of the cells at each level. Layout repair uses RVT and LVT cells only and does not resize flops, so the SLVT share stays where synthesis left it and every flop keeps the one scan flop size. The SRAM macro has only a typical timing view, so its paths carry a 10% derate and their figures are estimates.

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind the ``rri_clock_gate`` wrapper, with the test enable on ``scan_en``. The RTL instantiates four per bank for the SRAM clocks and one per staging beat entry in the repack partition (64). Flops use synchronous reset only, because no ASAP7 scan flop has an asynchronous reset. Two-flop synchronizers are behind the ``rri_sync`` wrapper.

Modes and scan
~~~~~~~~~~~~~~

The functional mode ``func`` runs the clocks above with ``scan_en`` low. In the scan shift mode ``shift`` both clock ports carry the 100 MHz shift clock, ``scan_en`` is high and both resets are held inactive. Chains stay inside one clock domain and include every spare flop. They are stitched by location after placement, and cut again once the clock tree stands: the flops of each leaf clock net then shift one after another, and the leaves follow a snake of bands across the core. A hop inside a leaf shares the whole clock path of its two flops and needs no hold buffer, so only the hops between leaves and the port paths take hold cells. Each chain ends in an AND with ``scan_en`` at its ``scan_out``, so the scan outputs stay low in the functional mode.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 20 16 14 50

   * - ``scan_in`` and ``scan_out`` bits
     - Level
     - Domain
     - Flops per chain
   * - 0
     - top
     - ctrl
     - about 1,405
   * - 1
     - top
     - fab
     - 68
   * - 2 to 9
     - banks 0 to 3, two each
     - ctrl
     - 707 and 708, which is 1,415 per bank
   * - 10 to 17
     - repack
     - ctrl
     - about 2,400, which is about 19,200 in all

The lengths are those of the placed databases. In the repack partition and the top they move by a few flops with the number of spare clusters that the placement needs (section Spare cells and stepping A1).

Resets
~~~~~~

``ctrl_rst_n`` is a channel reset. The scheduler, the PHY read path and the requesters are reset with it, because a reset of the ctrl domain alone loses the credits and the slots in flight. It passes a two-flop synchronizer, then a distribution register at the top for each level, and each level registers it once more before use. The ctrl logic of the top has the same depth, so all ctrl flops enter and leave reset at the same edge.

Let E1 be the first ``ctrl_clk`` edge that samples ``ctrl_rst_n`` high. The ctrl logic works normally from E5. Entry into reset takes the same four edges. If A1 is the first edge that samples ``ctrl_rst_n`` low, the ctrl logic works normally until A5, so DFI sectors and credit pulses sampled at A1 to A4 are still taken. At A5 the ctrl flops are reset, which clears what they hold, credit counts included, and they stay in reset until E5. DFI sectors and credit pulses sampled from A5 until E5 are dropped without a count, and those sampled at E5 or later are accepted. The register crossing's ready flag is low from A5 until E5.

``fab_rst_n`` is the bus HRESETn, which deasserts in step with ``fab_clk``. The slave uses it without a synchronizer, and only its copy in the ctrl domain passes two flops. Let F1 be the first ``fab_clk`` edge that samples ``fab_rst_n`` high. An address phase sampled at F1 is accepted.

.. list-table:: Reset lengths and first accepted inputs
   :header-rows: 1
   :widths: 14 20 66

   * - Reset
     - Minimum assertion
     - First accepted after release
   * - ``ctrl_rst_n``
     - 16 ``ctrl_clk`` cycles
     - DFI sectors and credit pulses sampled at E5. AHB address phases as in the Falun-RRI interface, section Register access around resets.
   * - ``fab_rst_n``
     - 4 ``fab_clk`` cycles
     - AHB address phase sampled at F1

Either reset may be asserted again at any time after its release, for at least its minimum length. The logic of each domain works with either reset held for two cycles of its own clock, since every flop resets synchronously and the synchronizers carry the level. The minimum lengths are longer for the crossing. The fab side learns of a ctrl reset only from the ready flag, which is low for as many cycles as the reset is asserted, and its two-flop synchronizer on the 2.5 ns clock is certain to see a level only when it lasts more than two ``fab_clk`` cycles. If it missed a reset, a transfer in flight would wait for an acknowledge that the reset ctrl side never sends. Sixteen ``ctrl_clk`` cycles hold the flag low for more than six ``fab_clk`` cycles. Four ``fab_clk`` cycles give the ctrl side of the crossing, which sees the fab reset through two ``ctrl_clk`` flops, ample time to drop its acknowledge before F1, and keep a margin of two cycles over what the slave itself needs.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 14 34 22 30

   * - Reset
     - Cleared
     - Kept
     - Ports while in reset
   * - ``ctrl_rst_n``
     - slots, arrival masks, ready bits, staging lines, credit counters (to zero), release merge, counters, status. Lines in flight are lost.
     - fab side of the register slave
     - sectors and credit pulses ignored, ``req*_valid`` and ``rel_valid`` low, AHB transfers end with ERROR
   * - ``fab_rst_n``
     - AHB slave and the ctrl side of the crossing, which return to idle
     - all registers of the ctrl domain and the data path, which runs on
     - no AHB transfer, ``ahb_hreadyout`` high, ``ahb_hresp`` OKAY

After a ctrl reset each requester returns its initial credits again, from E5 on.


Floorplan and clocking
----------------------

Outline and regions
~~~~~~~~~~~~~~~~~~~

The outline is a rectangle, and the data flows from the south edge to the north edge. Each partition outline was derived from its counted cell area, which is the synthesized cell area with every flop taken as its scan flop, plus 2.8% for the spare clusters. At the RTL freeze the counted areas were 924.8 um2 for a bank and 8,444.9 um2 for the repack partition. The outlines are now held at these sizes by the floorplan scripts, and a later synthesis changes only the utilization that the floorplan reports. Rows are 0.27 um tall and sites 0.054 um wide, and each partition keeps a margin of 1.08 um around its core.

.. list-table:: Outline derivation
   :header-rows: 1
   :widths: 22 56 22

   * - Size
     - Derivation
     - Result (um)
   * - bank core height
     - five macro pitches of 28.08 um (the 28.0 um macro and the 0.072 um M4 spacing between stacked obstructions, on the 0.048 um track) and two margins, rounded to rows
     - 142.56
   * - bank core width
     - 23.20 for the two stacks (2 x 8.36, a 4.32 channel and a 2.16 halo) plus 924.8 / (0.52 x 142.56) = 12.48 for the logic, rounded to sites
     - 35.69
   * - bank outline
     - core and margins, with the width rounded to the M5 tracks so that the mirrored copies keep their north pins on track
     - 37.896 x 144.72
   * - repack width
     - two bank widths and a spine of about 30 um, which gives the 598 spine wires 55% of the vertical M5 and M7 tracks
     - 105.84
   * - repack core height
     - 8,444.9 / (0.50 x 103.68) = 162.90, rounded up to 604 rows
     - 163.08
   * - repack outline
     - core and margins
     - 105.84 x 165.24
   * - top outline
     - the repack width, and the heights of the regions below with the partitions on the M4 track grid, each plus a 2.16 margin all round
     - 110.16 x 504.90

The top outline covers 55,620 um2 (0.0556 mm2). It grew from the first placement's 110.16 x 504.36 um because the repack partition grew by two rows (0.54 um) between that placement and the freeze, when its counted area rose from 8,425.7 to 8,444.9 um2. The channels kept their widths.

.. list-table:: Regions, south to north
   :header-rows: 1
   :widths: 24 54 22

   * - Region
     - Place and contents
     - Height (um)
   * - top, south strip
     - full width along the south edge. DFI capture, encoders, launch registers, register slave and release merge.
     - 25.15
   * - ``u_bank0``, ``u_bank1``
     - lower row, west and east of the spine
     - 144.72
   * - channel
     - between the bank rows
     - 4.32
   * - ``u_bank2``, ``u_bank3``
     - upper row, west and east of the spine
     - 144.72
   * - channel
     - between the upper banks and the repack partition
     - 10.8
   * - spine (top)
     - centre column, 30.02 um wide, from the south strip to the repack partition
     - 304.56
   * - ``u_repack``
     - full width below the north strip
     - 165.24
   * - top, north strip
     - full width along the north edge, requester port buffers
     - 5.63

Plain channels between partitions are at most 12 um wide. The top's logic in the south strip, the spine and the north strip lies outside that limit. Banks 1 and 3 are placed mirrored about the y axis. Each bank then has its input pins on its spine edge and its output pins on its north edge. The outputs of the lower banks cross the upper banks on M7, which the banks leave free. The top's own cells, among them the spine's repeaters, the release holding registers and the event registers, are placed by the timing-driven placer in the strips, the spine and the channels.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Edge
     - Top pins
   * - south
     - DFI, pseudo-channel 0 on the west half and pseudo-channel 1 on the east half
   * - north
     - requester ports, each in its own quarter of the width, west to east in port order
   * - west
     - clocks, resets, slot release, AHB-Lite and scan

In a bank, ``ctrl_clk``, ``rst``, scan and ``sp_*`` are on the spine edge. The data pins of each word stand level with the macros that store it, and the check bits, slot, sector, valid and control pins stand level with the check macros in the middle. ``bk_*``, ``rel_*``, ``ev_*`` and ``stg_free`` are on the north edge. In the repack partition the requester ports take the quarters of the north edge above the logic of their port. The pins of each bank (``bankB_*`` and ``bankB_stg_free``) take a quarter of the south edge, banks 0, 2, 3 and 1 from west to east, so the lower banks' beats come straight up over the upper banks. Its clock, reset, scan, ``credit_countR`` and ``credit_overflow`` pins are on the west edge. Pins use M4 on the east and west edges and M5 on the north and south edges, and the repack partition also uses M3 on its north and south edges.

Bank placement
~~~~~~~~~~~~~~

A macro is 8.36 um wide and 28 um tall, with its signal pins on M4 along one long edge and obstructions up to M4. The two columns of a bank stand as two stacks of five macros along the bank's outer edge, word 0, word 1, the check macro, word 2 and word 3 from south to north. The macros are placed in MY inside the bank, which turns their pins toward the logic, so in the mirrored banks 1 and 3 they stand in R0. The outer stack reaches the logic over the inner stack on M5 and M6, through the 4.32 um channel between the stacks. The logic is placed by the timing-driven placer without regions.

Repack placement
~~~~~~~~~~~~~~~~

The credit counters, the allocators and the port output registers are held in a band 12 um tall along the north edge, under the requester pins (run 002). The input registers and the staging lines fill the core below the band and are placed by the timing-driven placer.

Clock tree
~~~~~~~~~~

``ctrl_clk`` enters on the west edge next to the south strip. The top's tree runs up the spine and reaches each partition's clock pin, and each partition has its own tree. ``fab_clk`` reaches only the register slave at the west end of the south strip. The trees are built to meet the clock slew limit at the slow corner.

Port budgets count from the mean clock arrival at a level's registers. In flat timing across the hierarchy there is one mean, over every register of the block, and the repack partition sets it, because it holds 19,248 of the block's 26,382 flops. The clock plan therefore puts every level's mean arrival at the same time, and every port-path register near its own level's mean.

.. list-table:: Clock plan at the slow corner
   :header-rows: 1
   :widths: 26 18 56

   * - Point
     - Target
     - How it is built
   * - partition tree
     - skew at most 20 ps
     - the tree builder's skew bound, with leaf clusters of 40 flops and 60 um in the repack partition, which takes a level out of its tree
   * - port-path register
     - within 20 ps of its level's mean
     - ungated branches of the same bounded tree
   * - bank, clock pin to mean register
     - about 190 ps
     - measured on the routed bank and written with its timing views
   * - repack, clock pin to mean register
     - about 320 ps
     - measured on the routed partition and written with its timing views
   * - partition clock pin in the top
     - the top's mean less the partition's insertion
     - the top's tree, then the level balance on the extracted routes of the top
   * - the top's own registers
     - within 20 ps of the latest level's mean
     - the top's tree, then the level balance, which sizes the top's leaf buffers when the top is more than 20 ps early
   * - spread of the levels' means
     - at most 30 ps at SS, TT and FF
     - measured from the top's clock port on the sign-off extraction, in the project's target check

A level whose mean stands apart from the flat mean moves the budgets of its port paths by the difference. For setup, a cross-level path keeps the setup margin of its own level's run (20 ps, section Timing margins) and whatever the outside part of its budget leaves unused, because each budget assumes the longest wire of its interface. For hold, it keeps the hold margin (6 ps) and the clock-to-output time of the launching register, which the zero minimum delay leaves out and which is at least 24 ps at the fast corner. The bar is 30 ps between the means, the setup margin and the smallest unused budget together, and flat timing at SS, TT and FF checks the sum on every path.

Level balance
^^^^^^^^^^^^^

The balance runs in the top's route stage, after detailed routing, on the router's own extraction at SS. It takes each level's mean as the clock arrival at the partition's pin plus the mean insertion of its view, and for the top as the mean over its own flops. A level whose mean lies more than the window W = 20 ps before the latest level's is moved to the middle of the window, 10 ps before the latest, by the size of the buffer that drives its clock: the buffer at the partition's pin, or for the top each leaf buffer of its flops. The sizes BUFx4 to BUFx24 (RVT) give arrivals no more than s = 7 ps apart at SS, so the level lands within s/2 of the middle of the window. Only where sizing cannot reach it does a BUFx12f stage come in ahead of the pin, after which every driver on the way is sized again. Resizing one driver changes the load on the tree ahead of its neighbours, so the levels are measured again and the balance repeats, at most three times, until none lies outside the window. Levels inside the window are not moved, because a later top register takes the same time off the budgets of its input ports.

After the balance every level lies within W of the latest on the router's extraction. The two extractions disagree by a nearly equal amount at every level: sign-off's read each level 8.7 to 13.9 ps earlier than the router's, so they differ by e = 5.2 ps between levels. The widest spread that the rule can leave at sign-off is therefore W + e = 25.2 ps at SS, under the 30 ps bar. The rule holds the spread at SS only. The spread does not scale down with the cell delays at TT and FF: in B0's release layout it was 11.9 ps at SS, 15.8 ps at TT and 20.5 ps at FF, because the repack partition's mean moves later against the top's from SS to FF (Falun-RRI run record 013). Derivative W therefore balances on the means at SS and FF together (section Derivative W, Clocks). The earlier rule added whole 40 ps buffers on the placement estimate, whose error between levels was 15 ps, and left 31.3 ps.

.. list-table:: Levels' means in ps on sign-off's extraction, top layout of the balance on extraction
   :header-rows: 1

   * - Corner
     - top
     - bank 0
     - bank 1
     - bank 2
     - bank 3
     - repack
     - spread
   * - SS
     - 480.9
     - 485.8
     - 492.5
     - 489.8
     - 496.0
     - 500.2
     - 19.3
   * - TT
     - 342.1
     - 345.5
     - 351.5
     - 349.7
     - 354.0
     - 362.0
     - 19.9
   * - FF
     - 264.5
     - 267.4
     - 272.9
     - 271.3
     - 274.5
     - 283.6
     - 19.1

The figures are those of the target checks in the release run of release 1.1 (run 008), on sign-off's parasitics of the routed top and of its partitions, whose layouts the change left as they were in release 1.0; A1 gives the same figures. The top's route stage ran in the record run that built the release's layouts (run 008), and its balance log reads:

.. code-block:: text

   extracted: top 497.0, u_bank0 498.7, u_bank1 491.3, u_bank2 500.1, u_bank3 505.6, u_repack 512.7
   pass 1: latest 512.7, levels before 492.7 move to 502.7: u_bank1
   u_bank1: clkbuf_leaf_4_ctrl_clk BUFx12, 501.9
   pass 2: latest 512.7, levels before 492.7 move to 502.7: none
   balanced: top 494.8, u_bank0 496.6, u_bank1 501.9, u_bank2 499.2, u_bank3 504.7, u_repack 512.7
   routed: top 494.8, u_bank0 496.6, u_bank1 501.9, u_bank2 499.2, u_bank3 504.7, u_repack 512.7

Layers, power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Partitions route signals up to M6 and the top up to M7. Partition grids use rails on M1 and M2 and straps on M5 and M6, and end on M6 straps, which are their supply pins. The top adds straps on M7 to M9 and connects its M7 straps to the partitions' M6 straps.

The static drop limit of 3% per rail is split equally between the levels, because the drops add. Each partition may drop 1.5% below its M6 straps, and the top 1.5% from its M9 straps to the partition pins. The top's IR run is fed at point sources on its M9 straps, 40 um apart along each strap, which is the via pitch at which the chip grid must connect to them. It is not fed over the whole strap. The chip's layer above M9 runs horizontally along a row and can reach only one net there, so VDD and VSS are fed on rows of their own, 20 um apart: VSS at y = 2.45 + 40 j um from the south edge, under the south strip, and VDD at y = 22.45 + 40 j um, 13 rows of each (section Derivative W, Power grid and IR drop, has the same rows). ``scripts/ir_sources.py`` writes these points from the top's layout.

SRAM power
~~~~~~~~~~

The macro view charges 1.345 pJ on each transition of ``rclk`` and of ``wclk``, whether or not the macro is enabled, and 128.9 uW of leakage. A cycle with a clock enabled therefore costs 2.69 pJ on that pin, and gated clocks are needed to stay near the planned 1.2 mW per SRAM. At the full rate of the channel each pseudo-channel brings 0.8 sectors per cycle, spread over four banks. Each column is therefore written in 0.2 of the cycles and read in 0.2 of them.

.. list-table:: Power of one SRAM at 1.0 GHz (estimate from the typical view)
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Case
     - ``wclk`` enabled
     - ``rclk`` enabled
     - Clock power (mW)
     - With leakage (mW)
   * - free-running clocks
     - 1
     - 1
     - 5.38
     - 5.51
   * - gated, two sectors per cycle at DFI
     - 0.25
     - 0.25
     - 1.35
     - 1.47
   * - gated, 51.2 GB/s
     - 0.2
     - 0.2
     - 1.08
     - 1.21
   * - gated, idle
     - 0
     - 0
     - 0
     - 0.13

With free-running clocks the 40 macros would draw 220 mW. The energy of the other input pins (0.013 pJ per transition) adds about 0.1 mW at random data and is left out of the table. The IR runs take each SRAM at no less than 1.2 mW. Each instance gets its Liberty power at the workload's activity, and an instance whose figure is lower than 1.2 mW gets a top-up to 1.2 mW. Adding 1.2 mW on top of the Liberty power would count the macro twice.


Spare cells and stepping A1
---------------------------

Spare cells stand in clusters with their inputs on a tie cell of their own and their outputs open. Because ASAP7 has no MUX2 cell, a cluster holds an AO22x1 and an extra inverter for the select in its place.

.. list-table:: Spare cluster
   :header-rows: 1
   :widths: 50 20 30

   * - Cell
     - Count
     - Area (um2)
   * - ``TIELOx1_ASAP7_75t_R``
     - 1
     - 0.04374
   * - ``INVx1_ASAP7_75t_R``
     - 2
     - 0.08748
   * - ``NAND2x1_ASAP7_75t_R``
     - 1
     - 0.08748
   * - ``NOR2x1_ASAP7_75t_R``
     - 1
     - 0.08748
   * - ``AOI21x1_ASAP7_75t_R``
     - 1
     - 0.11664
   * - ``AO22x1_ASAP7_75t_R``
     - 1
     - 0.13122
   * - ``SDFHx1_ASAP7_75t_R`` (scan flop)
     - 1
     - 0.3645
   * - cluster
     - 8
     - 0.91854

Clusters fill 2 to 3% of each level's cell area. Each cluster's flop is connected to ``ctrl_clk`` before the clock tree is built, so it sits on an ungated leaf, and it is stitched into a scan chain. In the repack partition and the top no cell may be more than 20 um from a cluster. Extra clusters stand next to the credit counter of each of the four ports and next to the status register, where the A1 changes land.

The base stepping A0 ships without two changes. Stepping A1 adds them with spare cells and metal and via edits only, on the signed-off A0 databases. No instance is added, moved or resized, and the banks are the same in both steppings. The RTL for A1 is A0 with a patch, and the A1 netlist must be proved equivalent to it.

.. list-table:: Changes of stepping A1
   :header-rows: 1
   :widths: 10 40 50

   * - Change
     - Function
     - Spare cells in the release layout (at most 30 each)
   * - a
     - A line starts only when the requester holds credits for all four beats (repack allocator, in the credit loop, on ``start_allowed``).
     - per port an AO22 with its second pair tied low for the inverted bits 4 and 3, a NAND2 with the inverted bit 2 for ``credit >= 4``, and an AO22 that drives ``start_allowed`` in place of the old start gate. 12 in all.
   * - b
     - Sticky status bit 2, set by an uncorrectable ECC event of any bank and cleared by writing one (top, ctrl domain).
     - two NAND2 and a NOR2 for the OR of the four events, an INV and an AO22 for the clear, an AO22 and a NOR2 with the ctrl reset for the next state, a spare flop, and an INV and an AO22 at the read multiplexer of bit 2. 10 cells with the flop.

The checks below hold for A0 only and change with the A1 patch.

.. list-table:: Checks that differ between the steppings
   :header-rows: 1
   :widths: 28 36 36

   * - Check
     - A0
     - A1
   * - line on a port that holds one credit (bench runs test=credit and test=directed)
     - the line starts, one beat leaves, and each later beat waits for its own credit
     - the line waits until the port holds four credits, and its beats then leave in four consecutive cycles
   * - ``STATUS`` bit 2 (bench runs test=directed and test=ecc)
     - reads 0, and a write of one has no effect
     - set by an uncorrectable beat of any bank, cleared by writing one, and a set in the cycle of the clear wins
   * - reference model
     - ``RriModel(a1=False)``
     - ``RriModel(a1=True)``


Stepping B0
-----------

B0 is a full-layer stepping that a chip can put in the place of A0. Its RTL is A0's with the A1 patch, so it has the four-credit start and the sticky status bit in logic of its own, and with a patch of B0's own (``b0/rtl.patch``) that gates the clocks of data registers and of the credit sample registers. Every level is laid out again from synthesis, with its own placement, clock tree, scan chains, spare clusters and routing, on A0's outlines and pins. B0 has A0's limits, port budgets, modes and spare-cell rules. Its flow settings are those of A0 except where ``flow/b0`` has a file of its own, and its stages run in a folder of their own, so no A0 or A1 stage reads them. A0 and A1 stay as released.

Clock gates
~~~~~~~~~~~

In A1 the registers below loaded on every cycle, although their data is valid on a quarter to a half of the cycles at the workload. A register that loads on every cycle takes about 1.8 uW at 1 GHz on its clock pin alone (Falun-RRI run record 009). In B0 each group takes its clock through an ``ICGx1`` that its valid opens. The registers then hold their last value while valid is low, where A0 loaded whatever the spine or the bank's read port carried. The interface leaves those values undefined and every reader qualifies them with the valid, so the ports behave as in A1. The gates pass the clock while ``scan_en`` is high, so the chains shift as before.

.. list-table:: Gated data registers
   :header-rows: 1
   :widths: 30 14 26 30

   * - Registers
     - Flops
     - Enable
     - Duty of the enable at the workload
   * - bank, spine input registers of each pseudo-channel (``u_input``)
     - 2 x 295
     - the channel's spine valid
     - 0.23
   * - bank, read-out data, check and status (``u_readout.out_*``)
     - 296
     - ``read_valid``
     - 0.46
   * - bank, beat data (``u_readout.bk_data``)
     - 256
     - ``out_valid``
     - 0.46
   * - repack, bank input registers (``g_input[*].u_input.beat_*``)
     - 4 x 265
     - the bank's valid
     - 0.46

The repack partition's requester output registers are not gated. A gate there put a gated branch into the port band, whose tracks the requester wires already fill, and global routing left an overflow that detailed routing did not clear.

Credit sample gate
~~~~~~~~~~~~~~~~~~

The port budgets of the repack partition count from the mean arrival of its registers, and the 16,384 staging registers, all behind clock gates, set that mean. In A1 the tree reached the ungated credit sample registers about 36 ps before that mean at SS and 32 ps after it at FF, so the zero minimum delay of the credit inputs asked for about 85 ps of hold cells, which left 6.2 ps of setup at SS. In B0 each credit sample register takes its clock through a gate whose enable is ``!scan_en`` and whose ``SE`` is ``scan_en``, so the gate is open in both modes. Synthesis removes a gate with a constant enable, so the enable is not tied high. The branch then ends in a gate as the staging lines' branches do, and the credit inputs need no hold cells.

Scan order
~~~~~~~~~~

A0 cuts its chains by clock leaf and walks the leaves in a snake of bands across the core. A hop between two leaves then often joins leaves of different gated branches, and the derates on the part of the clock path that the two do not share asked for a hold cell on almost every such hop: 2,277 of the repack partition's 3,573 hold cells in A1 stood on scan inputs. In B0 the repack partition's chains walk the leaves in the order of the clock tree, so that neighbouring leaves share their path down to the last buffers, and the flops of a leaf follow each other by distance as before. The chains keep their ports and lengths.

Pins and flow
~~~~~~~~~~~~~

Every B0 floorplan places each pin at the edge, layer and centre that ``doc/pin_order`` gives for A0, with A0's pin shapes, so B0 keeps A0's abstract. The gates add a level behind them to the bank's tree, which the tree builder balances against the rest, so the bank's clock pin to mean register grows from 187 ps to 198 ps at SS. The bank's leaf clusters hold 40 flops within 50 um, twice A0's. The spine inputs need about 30 ps more delay at FF for hold, because their minimum delay is zero. In B0 the bank's input port buffer becomes the smallest delay cell (``HB1xp67`` to ``HB4xp67``) that covers this, except where its wire spans more than 25 um, so most spine inputs take one cell where A0 had a buffer and a delay cell.

The repack partition's port budgets count from its mean arrival, and the clock plan keeps every port register within 20 ps of it. The tree builder drives the leaves next to the partition's clock pin, which hold port-band registers, as fast as the far ones, and in the first B0 layout thirty port registers stood 20 to 21 ps before the mean at SS. Once the tree stands, B0's flow swaps a leaf buffer whose port registers stand more than 15 ps from the mean in the flow's own timing at SS for the strongest clock buffer that brings them within that bound (``flow/b0/common/port_leaves.tcl``), and reads the constraints again. The estimate there shows about half of the routed offset, so the step alone does not hold the 20 ps: for the recorded layout it swapped one leaf, and there the farthest port register stands 14.6 ps from the mean (Falun-RRI run record 011).

Spare clusters
~~~~~~~~~~~~~~

B0 keeps A0's spare cluster and rules. The repack partition's clock stage repairs setup after the tree, and that repair places the cells again, spare clusters too: in release 1.2's release run 2,247 of its 2,256 spare cells had moved, by 13.3 um on average, and 64 cells stood more than 20 um from a spare cell, the farthest 22.9 um (Falun-RRI run record 013). The clock stage therefore writes the clusters' spots from before its repair, and the route stage, after its own repair, moves a whole cluster back to its spot wherever a cell stands more than 18 um from every spare cell, the cluster that covers most such cells there, and only if no other cell loses its cover by the move. Only the moved clusters are legalized, and the router takes their nets with the repair's (``flow/b0/common/spare_reach.tcl``).

In the top most points of a grid over the core fall on the partitions, and the clusters that the 20 um rule then added took the count to 58 or 59, 2.99 and 3.12% of the final cell area. B0's top spreads the planned count (2.8% of the placed cell area) over points every 2 um along every fourth row, each next cluster at the row point farthest from those taken, and then holds every row point within 18 um of a cluster, so that a cell that repair adds later on a row is within reach too (``flow/b0/common/place.tcl``).

DFI hold cells
~~~~~~~~~~~~~~

The DFI inputs' minimum delay of zero counts from the register at the top's mean arrival. That register shares most of its clock path with the DFI capture registers, but the timer gives an input delay no reconvergence credit, so the 5% derates on the shared path stand in every hold check, about 30 ps at FF, and each input needs about 45 ps of delay at FF between its port and its register. The clock stage puts hold cells there on estimated wires and against the tree before the level balance. On the routed top every DFI input kept 20 to 45 ps of hold slack at FF beyond that, with 1,272 hold cells on the 532 inputs where A1 has 961 (Falun-RRI run record 013). After the route stage's repair, B0's top takes those cells off again, one at a time from the register back, while the register's hold slack at the fast corner, less the cell's delay, stays above 12 ps, twice the flow's hold margin, and makes a cell smaller where taking it out would break that floor (``flow/b0/common/hold_trim.tcl``).

The credit inputs are padded twice. The repack partition puts hold cells on each credit input for the zero minimum delay at its own pins, and its timing view hands the resulting requirement to the top, whose hold repair then puts cells of its own on the same input for the zero minimum delay at the top's ports. Read flat, the four credit paths kept 20.6 to 26.7 ps of hold slack at FF, while the top's own check read 9.4 to 15.0 ps, and the second set of cells cost flat setup at SS (+13 ps on ``req0_credit``). B0's top trims its credit inputs' hold cells in the same way down to 3 ps of its own check, which leaves the flat hold check of these paths above the flow's 6 ps margin (Falun-RRI run record 013).

Budgets
~~~~~~~

B0 is held to every target of A0 and A1, and to the four targets below, which ``make targets STEPPING=b0`` checks. The block's power takes 12% off the 51.2 mW that A1 spent outside the SRAMs. The SRAMs are counted as in A1, each at no less than 1.2 mW. No level that B0 rebuilds may grow in cell area or power. All three meet this: the bank has 1,202.8 um2 of cells against 1,219.9 and draws 16.89 mW against 19.25, the repack partition 9,790.3 um2 against 9,793.1 and 15.93 mW against 16.22, and the top 1,712.4 um2 against 1,738.9 and 12.86 mW of its own against 13.00. The top grew in earlier B0 layouts (1,779.1 um2 and 13.11 mW in run 011), through hold cells on the DFI inputs; B0's hold trim (section DFI hold cells) took 548 of them out and made 185 smaller (Falun-RRI run record 013).

.. list-table:: Targets of stepping B0
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - A1 (release 1.1)
     - Bar
     - B0 (run 013)
   * - block power at the workload at TT
     - 106.2 mW
     - at most 100 mW
     - 96.33 mW
   * - hold cells on scan inputs, repack partition
     - 2,277
     - at most 2,000
     - 19
   * - setup slack of the repack partition at SS, every path
     - +6.2 ps
     - at least 20 ps
     - +20.2 ps
   * - flat timing setup slack at SS
     - +6.1 ps
     - at least 20 ps
     - +27 ps


Derivative W
------------

W is B0's function and RTL laid out again on an outline exactly 180.000 um wide, so that the block abuts a PHY whose channel pitch is 180 um, with the DFI pins across its south edge. The four banks stand side by side in one row, and the repack partition spans the full width above them. W has B0's RTL, limits, port budgets, clocks, modes, scan chains, clock gates and spare-cell rules, and its levels are ``rri_bank_w``, ``rri_repack_w`` and ``rri_w``. Its flow settings are B0's except where ``flow/w`` has a file of its own, and its stages run in a folder of their own (``build/w``), so no input of an A0, A1 or B0 stage changes. W's netlists are B0's synthesized netlists.

Outline
~~~~~~~

The bank keeps A0's outline, 37.896 x 144.72 um (5,484.3 um2 against the goal of 5,485), because one more site column would exceed the goal. B0's synthesis gives the bank 938.3 um2 of counted area.

The repack partition has no macros, so its outline follows from its counted area alone, 8,444.3 um2 in B0's synthesis. At a wide shape its margin ring is larger than at A0's, about 590 against 581 um2, and a shape that spans the full 175.68 um at 361 rows comes out over the goal of 17,490 um2 (175.68 x 99.63 = 17,503 um2). The width is therefore chosen together with the row count, in whole sites and rows, so that the die stays within the goal and the core holds the counted area at no more than 50%. Of the widths that fit between the top's margins, 3,210 sites with 361 rows give the shortest die. W's floorplan scripts stop when an outline exceeds its level's goal or when a partition's counted area exceeds its start utilization.

.. list-table:: Outline derivation of derivative W
   :header-rows: 1
   :widths: 22 56 22

   * - Size
     - Derivation
     - Result (um)
   * - bank outline
     - A0's, unchanged
     - 37.896 x 144.72
   * - repack core width
     - 3,210 sites of 0.054 um
     - 173.34
   * - repack core height
     - 8,444.3 / (0.50 x 173.34) = 97.44, rounded up to 361 rows of 0.27 um
     - 97.47
   * - repack outline
     - core and margins of 1.08 um; 17,485.1 um2 at 49.98%, which stays at or under 50% up to 8,447.7 um2
     - 175.5 x 99.63
   * - top width
     - exactly 180.000; the core takes 3,253 sites (175.662 um) from 2.16 um, and the east margin is 2.178 um
     - 180.000
   * - top height
     - 2.16 margin and 30.24 south strip to the bank row at y = 32.4, 144.72 bank row and 5.4 channel to the repack partition at y = 182.544 (rounded up to the M4 track), 99.63 repack and 5.4 north strip, the core rounded up to 1,058 rows, and 2.16 margin
     - 289.98
   * - top area
     - 180.000 x 289.98, against A0's 55,620 um2
     - 52,196.4 um2

A top outline wider than 180.000 um would overlap the neighbouring channel at the 180 um pitch, so the rounding to sites is taken up in the top's east margin and never in its width. W's outline check reads the width from the final layout and holds it to 180.000 um exactly.

Regions
~~~~~~~

.. list-table:: Regions of W, south to north
   :header-rows: 1
   :widths: 24 54 22

   * - Region
     - Place and contents
     - Height (um)
   * - top, south strip
     - full width. DFI capture registers next to the DFI pins, the eight encoders and the checks, the spine launch registers and the distribution to the banks; the register slave, the reset synchronizers and the register block at its west end, next to the AHB-Lite and reset pins
     - 30.24
   * - ``u_bank0`` to ``u_bank3``
     - one row, west to east, at x = 6.48 + 43.2 b, with channels of 5.304 um between them
     - 144.72
   * - channel
     - between the bank row and the repack partition; the release holding registers and the bank event registers above their banks, the release merge and its output register at the west end, next to the ``rel_*`` pins
     - 5.424
   * - ``u_repack``
     - full width, 175.5 um, from x = 2.304 um
     - 99.63
   * - top, north strip
     - full width, requester port buffers
     - 5.4

Every partition stands in R0. The bank pitch of 43.2 um is a multiple of 0.144 um, the common pitch of the M3 and M5 tracks, and of 5.4 um, the pitch of the supply straps, so every bank meets the top's tracks and straps at the same offsets, and one pin order serves all four. From x = 6.48 um the top's M5 straps fall on the bank's own, which the bank's pins keep off. The repack partition at x = 2.304 um is also on the 0.144 um grid, and the y values are on the 0.048 um grid of the M4 tracks. The plain channels are under the 12 um limit. The 0.144 um and 0.018 um of core beside the repack partition lie inside its halo and hold no rows, and the rows of the 4.3 and 3.8 um of core west and east of the bank row are removed, because a spare cluster does not fit them and a cell there would stand too far from one. The top's own cells are placed by the timing-driven placer in the strips, the channels and the margins.

Bank floorplan
~~~~~~~~~~~~~~

A W bank keeps A0's outline and macros, but its two columns stand on either side of the logic column, column 0 on the west in MY and column 1 on the east in R0, so that the macros' pins face the logic and neither column reaches it over the other. The halo of 3.132 um on either side sizes the logic column at 12.71 um, which holds the counted area at 51.8%, at the specification's start of 52%. The spine inputs enter from the south edge, which A0's arrangement would have covered with both stacks.

Pins
~~~~

.. list-table:: Pins of W
   :header-rows: 1
   :widths: 18 16 66

   * - Level
     - Edge
     - Pins
   * - top
     - south
     - DFI, 532 pins on M5, pseudo-channel 0 on the west half and pseudo-channel 1 on the east half
   * - top
     - north
     - requester ports, 1,076 pins on M5, each port in its own quarter in port order
   * - top
     - west
     - 135 pins on M4: clocks, resets, AHB-Lite and scan at the height of the south strip, and the slot release at the height of the channel above the banks
   * - bank
     - south
     - the 592 spine inputs, ``ctrl_clk``, ``rst`` and scan, 599 pins on M3 and M5
   * - bank
     - north
     - ``bk_*``, ``stg_free``, ``rel_*`` and ``ev_*`` in this order, 280 pins on M5
   * - repack
     - south
     - the pins of bank b over that bank's own pins, 1,080 pins on M5, and ``ctrl_clk`` in the middle, over the channel between banks 1 and 2
   * - repack
     - north
     - requester ports, each in its own quarter, 1,076 pins on M3 and M5
   * - repack
     - west
     - reset, scan, ``credit_countR`` and ``credit_overflow``, 39 pins on M4

A bank's south edge is 37.896 um wide and has 789 M5 tracks, so its 599 pins would take 76% of them on M5 alone. The A0 banks use M5 because a mirrored copy keeps its vertical pins on track on one layer only. M3 and M5 tracks cannot both align in MY. Every W bank stands in R0 on the 0.144 um grid, so both layers stay on track. Over the macro stacks M3 is blocked by the macros' obstructions, which reach to M4, and only M5 and M6 pass. The pins therefore use M3 only between the stacks, in front of the logic column and its halos, where 19.0 um of the edge give 527 M3 and 395 M5 tracks. There the control, slot, sector, valid and check pins and most data pins stand on every other track of each layer, 439 pins in all. The remaining 160 data pins stand in front of the stacks on M5, 80 in front of each column's own stack, spread evenly over the tracks that the bank's M5 straps leave free. The bank's pin script runs once the grid stands and finds the straps by query. The 280 north pins take the free M5 tracks in a fixed order, spread evenly over the edge. The repack partition reads the bank's abstract and puts each bank's beat and credit pins over that bank's own pins, on the nearest M5 track that its own straps leave free, so those 1,080 wires cross the channel straight. The top's and the repack partition's other pins are placed by the pin placer within their regions. W's pin orders are written from its final layouts into ``doc/pin_order`` beside A0's, and the pin-order check holds W's layouts to them.

Because all 599 bank inputs enter one short edge, the bank's port buffers are placed with the logic by the placer. Moved next to their pins, as in A0, they filled the lowest rows of the logic column, and global routing overflowed there.

Distribution
~~~~~~~~~~~~

The spine of A0 and B0 ran about 300 um up the centre of the block. In W the launch registers stand in the south strip, and each of the 598 spine wires runs east and west along the strip to the same pin of all four banks. Because the banks are equal copies in R0, a wire's four pins are 43.2 um apart, and the wire's trunk spans 129.6 um. A launch register in the strip is up to about 135 um of wire from its farthest bank pin, against up to 300 um on the A0 spine.

.. list-table:: Distribution tracks in the south strip
   :header-rows: 1
   :widths: 34 22 22 22

   * - Layer
     - Tracks in 30.24 um
     - Taken by the grid
     - Free
   * - M4 (horizontal, 0.048 um)
     - 630
     - 113 to 226, by the vias from the rails to the straps
     - 404 to 517
   * - M6 (horizontal, 0.064 um)
     - 472
     - 12%
     - 413
   * - M5 and M7 (vertical)
     - the stubs into the bank pins, 599 per bank over 37.9 um
     - M7 30%
     - about 2,500 over the strip

The 598 trunks take 65 to 73% of the free horizontal tracks of M4 and M6, which leaves the rest to the capture registers, the encoders and the stubs, and global routing of the top judges whether the strip is tall enough. Each spine wire is driven through a buffer tree of its own, which repair keeps off: a root buffer that the placer places next to the launch register, and a buffer for each pair of neighbouring banks in a band of the strip 14 um tall under them, which drives the wire's two bank pins. Left to repair, the bare wires into the bank pins drew more than 4,000 buffers at the foot of the banks, where the strip overflowed and the router left violations. After routing, a bank pin whose edge on the router's extraction is over 140 ps, well under the banks' lowest pin limit of 167 ps, gets a buffer beside it, since the final wires read some of these edges far slower than the route stage does. M2 is left to the cells. Each trunk drops into its bank pins on M5 or on M3, and the DFI wires come up from the south edge on M5 into the capture registers. The distribution adds about 598 x (129.6 + 4 x 15) = 113 mm of wire, against about 180 mm for A0's spine. Inside each bank the inputs then run from the south edge to the input registers, about 592 x 71 um per bank, which A0's pins at the height of their macros did not need.

Clocks
~~~~~~

``ctrl_clk`` enters on the west edge at the height of the south strip. The top's tree runs east along the strip to the four banks' clock pins on their south edges, in front of the logic columns, and through the channel between banks 1 and 2 to the repack partition's clock pin in the middle of its south edge. From there the partition's own tree is at most about 88 um wide to either side, where a pin on its west edge would leave 175 um. ``fab_clk`` reaches only the register slave at the west end of the strip. The partition trees are built as in B0, and their insertion delays are measured on their routed layouts and written with their timing views.

The levels' mean arrivals do not keep their spread from one corner to the next. In B0's release layout the spread was 11.9 ps at SS, 15.8 ps at TT and 20.5 ps at FF, because the repack partition's mean moves 25.9 ps later against the top's between SS and FF (Falun-RRI run record 013). A level left 15 ps before the repack partition at SS, inside the balance's window, would therefore read about 41 ps apart at FF. W's level balance reads every level's mean at SS and at FF on the router's extraction. A level that lies more than the 20 ps window before the latest at either corner is moved, and its clock driver is sized for the least of the larger distance from the middle of the window at the two corners. Sign-off's extraction read the levels up to 5.2 ps further apart than the router's, so a route stage that leaves a spread over 24 ps at SS or FF stops, and the final stage, which also reads TT, stops at the same bound. The top's global routing stage runs the same balance on the global routes before its repair, because the repair otherwise padded the hold of the requester outputs of a repack partition that stood 38 ps early there. The target check holds the spread on sign-off's extraction to 30 ps at SS, TT and FF.

Every port register stays within 20 ps of its level's mean at SS. The repack partition's port-leaf step (section Stepping B0, Pins and flow) acts in W at 10 ps, because the flow's estimate shows about half the routed offset.

A path between two levels shares little of its clock path in W, because the top's tree branches early, so the 5% derates take about 19 ps at FF off the hold of a beat that crosses the 5.4 um channel with no wire delay. Flat timing at FF checks these paths, and the top's hold repair puts delay cells in the channel where they need them.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The partitions keep B0's grids. The top keeps B0's layers and pitches: M7 straps every 5.4 um, and M8 and M9 every 10.8 um, which gives 16 VDD and 16 VSS straps on M9 across the 180 um. The chip grid meets each M9 strap at vias 40 um apart. A chip layer above M9 takes VDD and VSS on different rows, so the top's IR run is fed on the VSS straps from y = 2.45 um and on the VDD straps from y = 22.45 um, every 40 um, eight and seven points a strap. ``scripts/ir_sources.py`` writes these points from the top's layout. With the VSS rows from 32.45 um the south strip read 1.5001% on VSS, because its cells then stood up to 30 um from a VSS point. Each level keeps its 1.5% share of the 3% limit. The banks draw their current through the top's M7 straps, which reach every bank from the south strip to the channel.

Port budgets
~~~~~~~~~~~~

Every partition keeps B0's port budgets (section Port budgets). They were set for the longest wire of each interface in A0, and every such wire is shorter in W: the distribution's 135 um at most against the spine's 300 um, the bank beats' 5.4 um channel against up to 160 um over the upper banks on M7, and the release and event wires, which end in the channel above their bank. The top's own budgets are those of the locked limits.

Targets
~~~~~~~

W is held to every target of A0 and B0 on its own layouts, among them the die-area goals, the flat timing in both modes at SS, TT and FF, the levels' spread of 30 ps, the port registers within 20 ps of their mean at SS, the credit-loop reserve of 150 ps, the spare share and reach, the SLVT share, the channel widths, the utilization and the pin sides, and to B0's four targets (section Stepping B0, Budgets), which ``make targets STEPPING=w`` checks. The figures below are those of W's record run (Falun-RRI run record 017). Release 1.3's release run held W's levels to the release bars on the same layouts and gave the same figures (run record 018).

.. list-table:: Targets of derivative W
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - B0 (run 013)
     - Bar
     - W (run 017)
   * - block power at the workload at TT
     - 96.33 mW
     - at most 100 mW
     - 99.92 mW
   * - hold cells on scan inputs, repack partition
     - 19
     - at most 2,000
     - 16
   * - setup slack of the repack partition at SS, every path
     - +20.2 ps
     - at least 20 ps
     - +9.6 ps, open
   * - flat timing setup slack at SS
     - +27 ps
     - at least 20 ps
     - +51 ps
   * - levels' mean clock arrival, spread at SS, TT and FF
     - 11.9, 15.8, 20.5 ps
     - at most 30 ps
     - 15.3, 18.2, 20.0 ps
   * - port registers from their level's mean at SS (bank, repack)
     - 10.2, 14.6 ps
     - at most 20 ps
     - 9.2, 15.4 ps
   * - credit-loop setup slack, repack partition
     - 286.8 ps
     - at least 150 ps
     - 186.1 ps
   * - farthest cell from a spare cluster (repack, top)
     - 18.0, 17.8 um
     - at most 20 um
     - 14.3, 17.3 um

W's block power rises over B0's by 3.6 mW. The spine's buffer tree, which drives 2,360 bank pins, takes the top's own share from 12.86 to 16.29 mW, and each bank draws 17.04 mW against 16.89 mW for its inputs' wires from the south edge. The repack partition's credit inputs miss the setup margin, as A0's did before B0's sample gates: their window between setup at SS and hold at FF, with the 5% derates on about 320 ps of insertion, held +9.6 ps at best over three attempts (a clock pin in the middle of the south edge, the port-leaf step on the router's extraction, and a pin in the middle of the north edge).


Power revision W1
-----------------

W1 is a full-layer revision of derivative W for power. It has W's function, pins, pin orders, outlines, clock, port and mode names, spare-cell rules and scan ports, and the chip can put it in W's place. W's block power at the workload at TT is 99.917 mW against the bar of 100 mW, less than a change of workload, extraction or one late ECO can move (Falun-RRI run record 017). W1's bar is 97 mW. W stays as released.

Breakdown of W
~~~~~~~~~~~~~~

The figures come from the power tables of W's sign-off runs in release 1.3's release run (Falun-RRI run record 018), read with the project's power breakdown script as in run record 009. The top's own share is 16.303 mW. Of that, the distribution's buffers take 8.59 mW: the 1,180 pair buffers 5.95 mW, of which 4.36 mW is switching on the wires and bank pins that they drive, the 590 root buffers 2.04 mW and the 155 buffers beside bank pins 0.60 mW. Every spine wire toggles at a density of 0.50 in the bank's activity, while a bank is addressed in 23% of the cycles and a pair of banks in 46%. The top's DFI capture and launch registers take 2.25 mW, and they load on every cycle. The rest of the top is 5.46 mW of clock tree, repair, port and hold buffers and logic. Each bank draws 17.04 mW, 13.75 mW of it in its SRAMs. Its spine inputs' port cells, hold cells and gated input registers take about 0.45 mW, and their wires toggle with the spine. The repack partition draws 15.47 mW. Its largest groups are the staging registers (2.79 mW), its clock tree (2.67 mW), its logic (2.66 mW), its repair buffers (2.02 mW) and the requester output registers ``req_data`` (1.73 mW), which load on every cycle.

Changes
~~~~~~~

**Distribution held per pair of banks.** The encoders' launch registers for a spine wire are split by pair of banks. Each pseudo-channel's encoder keeps two copies of its slot, sector, data and check registers (2 x 295 flops), one for banks 0 and 1 and one for banks 2 and 3. A copy loads only in a cycle whose captured beat is valid and addressed to a bank of its pair, through a clock gate. A copy therefore changes in 46% of the cycles instead of every cycle, and its pair buffers, their wires, the buffers beside the bank pins and the bank's input cells toggle at a density of 0.23 instead of 0.50. The per-bank valids stay as in W: they are registered on every cycle and cleared by reset. A bank loads its input registers only on its own valid, so it reads a copy only in a cycle in which that copy loaded. In the layout each copy stands in the band of the strip under its pair, where W's pair buffers stand, and drives its pair buffer. The root buffer, placed by the placer, now drives the two copies' D inputs, one trunk per spine wire as in W.

**DFI capture gated by the DFI valid.** The capture data, tag and sector registers of each pseudo-channel (265 flops) load only with ``dfi_valid``, through a clock gate. The capture valid and every register after it are unchanged. The beat that they hold when the valid is low is read by no one, since every launch register loads only on the captured valid.

Each new clock gate is an ``rri_clock_gate`` like B0's, open while ``scan_en`` is high, and its flops stay on the top's chains. The top's ``ctrl_clk`` chain grows from 1,405 to 1,995 flops, under the repack partition's 2,400, so the shift takes no longer, and the block keeps its 18 chains. The tree builder balances the gated branches against the rest, as it does in the partitions, and the enables are timed at the gates' own clock pins. The port behaviour is unchanged.

The copy gates' enables come from the capture registers through an AND of the valid and one tag bit, so they have most of a cycle. The capture gates' enables come from the ``dfi_valid`` inputs, whose register path had +281.5 ps at SS in W. A gate's clock pin stands earlier than its flops' by the gated branch, so that slack shrinks by the branch's delay, and sign-off times it at SS. The check bits are no longer registered before their trunk: the XOR trees now drive the root buffers, so their glitches reach about 90 um of wire on 64 wires. The testbench's zero-delay activity does not show this, so up to about 0.2 mW stays unmeasured.

.. list-table:: Changes of W1 and their estimates at TT with the workload
   :header-rows: 1
   :widths: 26 30 22 22

   * - Change
     - Report lines that call for it (W, mW)
     - Estimated gain
     - Cost
   * - distribution held per pair of banks
     - ``spine_pair`` buffers 5.954, ``spine_pin`` buffers 0.595, ``u_dfi_encode*.spine_*`` registers 1.147, bank input cells about 0.45 a bank
     - 3.2 on the pair buffers, 0.3 on the pin buffers, 0.6 in the banks; the copies and their gated tree cost about as much as the launch registers they replace: 4.1 in all
     - 590 flops and four clock gates, about 190 um2 more in the top and about 380 um2 in the two bands with their inverters; the capture to copy path crosses up to about 90 um inside the top, where the copy to bank pin wire gets shorter and its hold at FF, which lost the root buffer and trunk, is checked flat
   * - DFI capture gated by the DFI valid
     - ``u_dfi_capture*.capture_data`` 1.035 and the root buffers 2.037, which follow the capture registers
     - 0.1 on the capture registers, 0.2 on the root buffers: 0.3
     - two clock gates; the gate's enable comes from the DFI valid input, which has +281.5 ps of setup at SS in W

With both changes the estimate is 99.92 - 4.4 = 95.5 mW: the top's own share about 12.5 mW and each bank about 16.9 mW, with the repack partition unchanged at 15.47 mW. Every change is judged first with the flow's estimate of the top's own power at TT, on a window of the workload simulated on the top's netlist of the stage (``make power-estimate``), against the same estimate on W's layout, and then on sign-off's power.

Candidates judged and not taken
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The repack partition's requester output registers. ``req_data`` loads zero when no beat is read, so a gate must open on a beat and in the cycle after the last one, about 55% of the cycles, which would save about 0.7 mW. It changes the repack partition's netlist, and its credit inputs close at +9.6 ps of setup at SS, which moved by 15 ps between two layouts one clock buffer apart (Falun-RRI run records 010 and 011). The two changes above reach the bar without a new repack layout, so W1's repack partition keeps W's netlist and layout.
- Fewer or smaller distribution buffers and other layers for the trunks. With the copies in the pair bands the pair buffer's branch is the same wire as in W; a smaller pair buffer takes more buffers beside bank pins. Not costed further, since the hold per pair takes more than half of the pair buffers' power.
- A scripted ECO stage on the routed top that buffers only the bank pins over their limit on sign-off's extraction. After the hold per pair the 155 pin buffers take about 0.27 mW, the most that the stage could save. W1 keeps W's route-stage rule.
- A clock tree of lower insertion in the repack partition. It would need a new repack layout, as the output registers would.
- Sizing down cells on paths with slack. Not taken; no slack above the bars of W's targets is spent.

Layout
~~~~~~

Only the top is laid out again. The bank and the repack partition keep W's netlists, since W1 changes only the top's RTL. Their stages run in W1's folder on settings that equal W's in content, so the router's cache returns W's layouts, and W1's final files of both partitions equal W's byte for byte. Each still has a sign-off configuration and run of its own, whose workload runs W1's RTL around it, so the bank's power is read with the held spine. The top's flow settings are W's, in files of W1's own (``flow/w1``), read only by W1's stages in a folder of W1's own, with one difference: each copy of a launch register is placed into its pair's band, beside its pair buffer, and the root buffer goes on the wire into the two copies.

Targets
~~~~~~~

W1 is held to every target of W on its own layouts and to the bars below, which ``make targets STEPPING=w1`` checks. The levels' bars are W's figures from its record run (bank 17.0368, repack 15.4667 and block 99.9168 mW in its reports) to the microwatt, and the top's own share is the block less four banks and the repack partition. The repack partition has W's netlist, layout and, since the ports behave as in W, its activity, so it reads W's figure again. The repack partition's setup depends on its own layout only, but its credit and beat paths to the top also depend on the top's new tree. Flat timing holds them to +20 ps at SS and to the flow's hold margin at FF, and the top's level balance keeps the partitions' clock arrivals as in W.

.. list-table:: Power and setup bars of W1
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - W (run 017)
     - Bar
     - W1 (run 019)
   * - block power at the workload at TT
     - 99.917 mW
     - at most 97 mW
     - 94.998 mW
   * - bank, each copy
     - 17.037 mW
     - at most 17.037 mW
     - 16.708 mW
   * - repack partition
     - 15.467 mW
     - at most 15.467 mW
     - 15.467 mW
   * - the top's own share: the block less four banks and the repack partition
     - 16.302 mW
     - at most 16.302 mW
     - 12.700 mW
   * - setup slack of the repack partition at SS
     - +9.6 ps
     - at least 20 ps, and at least W's +9.6 ps even while the 20 ps stands listed as open
     - +9.6 ps, 20 ps open

W1 draws 4.92 mW less than W, against the 4.4 mW estimated: 3.13 mW in the pair buffers, 0.37 mW in the buffers beside the bank pins and 0.33 mW in each bank, while the root buffers, which now drive the copies in the bands, take 0.21 mW more. The top's tree reaches the gated copies later, and every level's mean arrival is about 87 ps later than in W at SS, inside the same spread. Flat setup at SS falls from +51 to +24 ps and the top's hold on the credit inputs from +6.4 to +2.7 ps at FF, both above their bars (Falun-RRI run record 019).

Verification
~~~~~~~~~~~~

Besides the locked testbench, a lock-step simulation runs B0's RTL, which is W's, and W1's RTL side by side on the workload and on random traffic with resets and credit stalls. The two pseudo-channels take their tags independently, a beat arrives in the first cycle after each reset, and some resets last a single cycle. It compares every output in every cycle, four-state, and stops at the first difference. It asserts that every bank's input registers, while their valid is high, take from W1's held copy what B0's launch register holds, that a copy holds its value in every cycle without a valid beat for its pair, and that the capture registers hold while ``dfi_valid`` is low, so that a gate that opens too often fails as well. W1's final netlists are proved equal to W1's RTL at every level, and the scan shift through all 18 chains and the reset simulation run on W1's final netlists.


Sizes and margins
-----------------

Figures below name the run that made them. Run 001 is the first synthesis count and run 002 the first placement of every level, both recorded in the run records of the repository.

Slot count
~~~~~~~~~~

The block holds 4 x SLOTS lines of 128 bytes, one for each tag. At 32 slots that is 16 KB, which keeps the channel's full rate of 51.2 GB/s while each tag is held for at most 16384 / 51.2 = 320 ns from its issue to its reuse. At 24 slots the bound would be 240 ns.

The block's own hold counts against this bound. A line keeps its tag for at least 18 cycles from the edge that samples its last sector to the edge that raises ``rel_valid``, since beat 0 is loaded at edge 11, beat 3 at edge 14 and ``rel_valid`` rises 5 edges later. The scheduler reuses the tag a cycle after ``rel_tag`` shows it. The read latency from issue to data at the DFI pins that 32 slots cover at the full rate is therefore shorter than 320 ns by this hold, under 300 ns.

SLOTS is 32. The first synthesis was run at 32, the largest legal value, and the bank was already below its size estimate at that value. A smaller SLOTS would only have moved the bank further from the estimate and cut the read latency that the block covers, so it stays at 32 (run 001).

Cell counts
~~~~~~~~~~~

Every level was synthesized at full size with SLOTS = 32 at the slow corner. The counts replace the earlier estimates, and nothing was added or removed to reach a planned size.

.. list-table:: Cell counts
   :header-rows: 1
   :widths: 20 15 14 17 17 17

   * - Level
     - Cells at synthesis (run 001)
     - Registers
     - Cell area (um2)
     - Placed cells (run 002)
     - Earlier estimate (cells)
   * - ``rri_bank``, each
     - 5,497 including 10 SRAMs
     - 1,383
     - 799 and 2,293 for the SRAMs
     - 7,554 and 10 SRAMs
     - 10,000
   * - ``rri_repack``
     - 30,495
     - 18,966
     - 6,832
     - 38,239
     - 34,000
   * - ``rri``, own logic
     - 4,015
     - 1,414
     - 650
     - 16,210
     - 10,000

The block places about 84,700 cells and 40 SRAMs, against the requirements' estimate of about 111,000 cells, which gives 20,000 per bank, 21,000 for the repack partition and 10,000 for the top. The differences have these causes:

- The bank's function is about 1,400 flops (input registers, 32 arrival masks and ready bits, scheduler, SRAM output and beat registers) and four decoders, which synthesis builds in about 4,100 other cells. The earlier estimate took 8,500 other cells, and 20,000 cells do not follow from the function at all. The bank outline follows its counted area at 52%, without padding.
- The repack partition stages one line for each pair of bank and requester, sixteen lines of 1,032 data and status bits, where the architecture plan had eight. Its other cells came to about 11,500 against the 15,000 estimated, mostly the crossbar at about ten cells for each of the 1,024 output data bits.
- The top's own logic holds about 1,400 flops and 2,600 other cells. Most of its placed cells are buffers that placement and repair add on the spine and port nets.

Timing margins
~~~~~~~~~~~~~~

Sign-off passes at zero slack. The flow's repair aims higher, so that A0 keeps room for what comes after it, and the margins below are held at every level.

.. list-table:: Margins that the repair aims for
   :header-rows: 1
   :widths: 18 14 68

   * - Margin
     - Value
     - Derivation
   * - setup at SS
     - 20 ps
     - 15 ps for the difference between the tree's estimate and extraction, which the level balance measured, and 5 ps for the reroute of the nets that the respin touches
   * - hold at FF
     - 6 ps
     - hold inside a block reads 4 to 6 ps worse in flat timing than in the block's own run

The repack partition also aims for at most 2,000 hold cells on scan inputs, about one for every ten of its scan flops. A hold cell on a scan input hangs on the functional output of the flop ahead of it in the chain, so it switches with that flop on every cycle of the functional mode and costs power as well as area.

The requester paths of the repack partition do not reach the setup margin. Their 250 ps inside the partition carry the 30 ps uncertainty, the 5% derate on both clock paths (about 35 ps on 320 ps of insertion), and, on the credit inputs, the hold cells that a zero minimum delay asks for at the fast corner, which cost about 1.8 times their fast-corner delay at the slow corner.

Credit-loop reserve
~~~~~~~~~~~~~~~~~~~

Change a puts up to three spare gates in series into the credit loop. With each gate up to 20 um away from the logic it joins, the three gates and their wires take 55 to 145 ps at the slow corner (Falun-RRI design review, R8). A0 keeps a reserve of 150 ps of setup slack on each path of the loop, which covers the upper figure. The placed repack partition has 415.7 ps on the loop (run 002), an estimate with ideal clocks.

Port budgets
~~~~~~~~~~~~

The top's budgets are given in Falun-RRI interface, section Ports. After the 30 ps setup uncertainty they leave the following part of the 1.0 ns cycle inside the block.

.. list-table:: Time left inside the block
   :header-rows: 1
   :widths: 30 70

   * - Interface
     - Inside the block
   * - DFI inputs
     - 570 ps from the pin to the capture register
   * - requester outputs
     - 320 ps from the port output register to the pin
   * - requester credit inputs
     - 320 ps from the pin to the credit register
   * - slot release outputs
     - 520 ps from the release output register to the pin
   * - AHB-Lite
     - 1.22 ns in the 2.5 ns ``fab_clk`` cycle

Each partition pin has an input or output delay against ``ctrl_clk`` that stands for the part of the cycle outside the partition. The minimum delay is zero at every pin. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives 10 fF, at every level. The 30 ps setup uncertainty comes off the part inside.

.. list-table:: Partition budgets in the functional mode
   :header-rows: 1
   :widths: 30 12 16 42

   * - Pins
     - Delay outside (ps)
     - Inside (ps)
     - Outside the partition
   * - bank ``sp_*`` and ``rst``
     - 600
     - 400
     - the top's launch or reset register and up to about 300 um of repeated spine
   * - bank ``bk_*``
     - 650
     - 350
     - 250 ps of wire, over an upper bank on M7 for the lower banks, and the repack partition's 400 ps
   * - repack ``bankB_*`` and ``rst``
     - 600
     - 400
     - the bank's 350 ps and the wire, or the top's reset register
   * - repack ``bankB_stg_free`` to bank ``stg_free``
     - 600 at each end
     - 400 at each end
     - 200 ps of wire
   * - bank ``rel_*`` and ``ev_*``
     - 650
     - 350
     - the wire to the top's holding and event registers in the spine
   * - repack ``reqR_*`` outputs and ``reqR_credit``
     - 750
     - 250
     - 100 ps for the top's port buffer in the north strip and the specification's 650 ps beyond the block
   * - repack ``credit_countR`` and ``credit_overflow``
     - 650
     - 350
     - the wire to the top's register block
   * - ``scan_*`` of every level
     - 100
     -
     - none, because the scan ports carry nothing while ``scan_en`` is low and the budget only keeps them constrained

In the top, ``fab_rst_n`` has the AHB-Lite input budget of 1.25 ns on ``fab_clk``. In the shift mode every port of every level has 2.0 ns of the 10 ns period outside the level.

Spare cell count
~~~~~~~~~~~~~~~~

The placement puts clusters on a grid over the rows for 2.8% of the level's cell area, that is 0.028 A / 0.91854 clusters. In the repack partition and the top it then adds a cluster wherever a cell is still more than 18 um from one, 2 um inside the 20 um rule, then one at each corner of the rows that is still that far, because repair can put a cell there later, and finally one beside each anchor named in section Spare cells and stepping A1.

.. list-table:: Spare clusters
   :header-rows: 1
   :widths: 24 26 24 26

   * - Level
     - Clusters in the release layout
     - Share of the routed cell area
     - Set by
   * - ``rri_bank``, each
     - 32
     - 2.41%
     - area share
   * - ``rri_repack``
     - 282
     - 2.65%
     - area share (grid of about 7 um), four anchors
   * - ``rri``
     - 56
     - 2.96%
     - area share, the 20 um rule along the strips and the spine and at the corners of the rows, one anchor

The figures are those of ``make targets`` in the release run of release 1.1 (run 008); the partitions' layouts are those of release 1.0 (run 005), and the top's new layout moved its share from 2.92 to 2.96%. The counts vary by a few clusters from one placement to the next. In the top the 20 um rule adds clusters beyond the area share, so its share lies close to the 3% limit and is checked after every placement. Covering every point of the top's rows at 18 um took 59 to 63 clusters, over that limit, so only the corners are covered beyond the cells that the placement holds.

B0's top places its clusters otherwise (section Stepping B0): the planned count, 49 clusters, goes to the row points farthest from those already taken, which leaves every point of its rows within 16.5 um of a cluster, and with the status register's anchor it has 50 clusters, 2.68% of its routed cell area. B0's repack partition keeps A0's rule, 282 clusters and 2.65%, and its route stage moves two of them back to their spots from before the clock stage's repair (Falun-RRI run record 013).


Verification
------------

Testbench
~~~~~~~~~

The self-checking testbench drives the top ports. Its scheduler model issues sectors for 128 tags and reuses a tag only after its release, and its requesters return 16 initial credits from E5 on and then one credit for each beat. ``fab_clk`` starts 0.37 ns after ``ctrl_clk`` and runs at 2.5 times its period. A scoreboard checks every beat (each line whole, sectors in order 0 to 3, the right tag, data and status, each tag delivered once) and every release, and each run ends by reading all registers over AHB-Lite and comparing them. A run has a watchdog of 400,000 cycles and ends with ``BENCH PASS`` or ``BENCH FAIL``.

.. list-table:: Testbench runs (twelve)
   :header-rows: 1
   :widths: 22 56 22

   * - Run
     - What it shows
     - Result on the RTL
   * - ``+test=workload``
     - sustained traffic above the channel's rate with credits returned at full rate. The throughput over 8,000 cycles after 1,000 cycles of warm-up must reach 51.2 GB/s. The run also gives the activity for power.
     - passes, 60.36 GB/s
   * - ``+test=latency``
     - isolated lines on every bank and port with the sectors in three orders. The largest idle latency must not exceed 13.
     - passes, 11 cycles
   * - ``+test=random +seed=1``
     - random traffic with 2% duplicates and 1% wrong sectors in twelve phases (gaps, one bank, one requester, four hot tags, back-to-back sectors), one requester stopped in one phase, requesters that stall 10 to 40% of cycles
     - passes
   * - ``+test=random +seed=2``
     - as above, with requesters that alternate between returning and withholding credits for random spans of up to 20 to 80 cycles
     - passes
   * - ``+test=protocol``
     - wrong pseudo-channel alone and on both channels at once, duplicates in consecutive cycles, on both channels and beside a wrong sector, sectors for a staged and for a ready slot that is not released, a duplicate swept from eight edges before its tag's ``rel_valid`` to three after it (dropped and counted up to six edges before, then taken into the slot's next line). The case of a slot at or above SLOTS runs only below 32 slots.
     - passes
   * - ``+test=ecc``
     - single errors in data and check bits of each beat, two corrected words in one beat, double errors, every field of the status word, a corrected word in an uncorrectable beat, events of two banks in the same cycles, counter saturation
     - passes
   * - ``+test=credit``
     - one requester without credits while ports 1 to 3 keep at least 51.2 GB/s, two without credits (R3, S1), requesters 0 and 2 without credits holding a staged line in every bank while requester 1's lines of the same banks leave (S1), the A0 start on one credit with each later beat waiting, credit pulses in the cycles of decrements, a pulse above 31 dropped and flagged
     - passes, 63.97 and 63.50 GB/s
   * - ``+test=directed``
     - two lines complete in one cycle (R1), lines that wait 120 cycles for credits keep their tags, and a reused tag follows its old line with new data (R2, R3, S2), a started line waiting for credits keeps its tag (S2), two ports start from one bank in one cycle (R4), four banks release in one cycle and the tags leave on four consecutive edges, write data bits 0 to 15 reach the ctrl domain and ``STATUS`` bit 2 reads 0 (R9)
     - passes
   * - ``+test=reset_ctrl``
     - a 16-cycle ctrl reset in mid-traffic with a sector and credit pulses just before E5 that must be dropped, transfers during the reset, a transfer in the first cycle after it, and a reset in each cycle of a read and of a write (R6, R7)
     - passes, 16 OKAY and 5 ERROR in each sweep
   * - ``+test=reset_fab``
     - a 4-cycle fab reset in mid-traffic with the registers kept, an address phase held through the reset, and a reset in each cycle of a read and of a write followed by an access in the first cycle after it (R7)
     - passes
   * - ``+test=reset_both``
     - both resets at their minimum lengths, alone, together and offset, from a busy start and followed by register access, then both together in each cycle of a write
     - passes
   * - ``+test=regs``
     - register map, unmapped and read-only offsets, counter loads of bits 0 to 15, write-one-to-clear with the set winning, credit counts, ERROR for transfers that are not word accesses, address phases that are not transfers, back-to-back transfers, a counter load beside an event in every cycle, saturation
     - passes

For stepping A1 the testbench comes as a patch that ``make a1-sources`` applies with the RTL patch. The scoreboard then requires every line to start with at least four credits and its beats 1 to 3 to follow in consecutive cycles. The twelve runs keep their names, and three change:

.. list-table:: Testbench runs that change for stepping A1
   :header-rows: 1
   :widths: 22 56 22

   * - Run
     - What it shows under A1
     - Result on the A1 RTL
   * - ``+test=credit``
     - no start on one, two or three credits, each read back from ``CREDIT2``, a start at exactly the expected edge on the fourth, credit pulses at the start edge and at the three decrement edges, three pulses at decrements leaving three credits and no start, and starts on 4, 8 and 16 credits, which test counter bits 2 to 4 one by one. Then, after a ctrl reset, sustained traffic on four credits per requester at a round trip of one cycle, which must reach 51.2 GB/s while each port waits for its fourth credit at no fewer than 400 of the 8,000 edges measured.
     - passes, 60.33 GB/s, and each port waited at 1,675 to 1,807 edges
   * - ``+test=directed``
     - as for A0, with a line that waits on three credits keeping its tag
     - passes
   * - ``+test=ecc``
     - as for A0, and ``STATUS`` bit 2 set by each bank and not by corrected beats, kept by writes of 0 and of 1 to other bits, cleared by a write of one swept from two edges before a set to two after it (the set wins), kept by a fab reset, cleared by a ctrl reset and by both, and set by a line sent at E5
     - passes

On the A1 RTL the workload run gives 60.36 GB/s and the idle latency is 11 cycles. Each requester holds 16 credits in that run, so the four-credit rule does not bind there, and it binds on every port in the sustained part of ``test=credit`` (section Credits and throughput). Coverage is 100% of 493 lines and 162 branches, and 29 of 30 mutants and all 20 control mutants are caught (``make bench-a1``). A bit 3 or bit 4 missing from the start rule passes the workload, latency and random runs and is caught only by ``test=credit`` and ``test=directed``.

The R and S numbers are those of the Falun-RRI design review. The results are those of the latest runs on the RTL with Verilator. The runs were repeated in the four-state simulator, where all twelve also pass and the workload run gives 60.46 GB/s. In that repeat every run also reported failures of concurrent assertions at the first three ``ctrl_clk`` edges after power-on, while the partitions' reset was still unknown. Of the runs with the protocol models' directed tests, only ``test=protocol``, ``test=credit`` and ``test=directed`` have been repeated there, and they pass without assertion failures. The sign-off command's coverage and mutant checks on the RTL pass with 100% of 491 lines and 162 branches covered, 29 of 30 mutants caught and all 20 control mutants caught. The surviving mutant holds the read enable of the first SRAM of one bank column at 1. It changes the macro's pin only while that SRAM's read clock is stopped, so no port shows it. The sign-off command's gate-level check runs all twelve runs on the synthesized and on the final netlist of the top, from three random start states and from all ones, and all pass.

The reset simulation of the netlists checks the control outputs while the block is idle after reset. Two RTL mutants with a reset removed, ``rel_valid`` in the release merge and ``ahb_hreadyout`` in the register slave, still pass it, because their idle logic settles to a known value by the first accepted edge.

Credits and throughput
~~~~~~~~~~~~~~~~~~~~~~

The workload run takes the requesters' credits and their round trip as plusargs. ``+credits=N`` sets the credits that each requester returns after a reset (1 to 31, default 16), and ``+credit_latency=L`` sets the round trip (default 1). The round trip is counted in cycles, from the cycle in which a beat is at the requester pins to the cycle in which its credit pulse is at ``reqR_credit``. The testbench's requesters take each beat at the next edge and return its credit from a register loaded at that edge, which gives a round trip of one cycle. The 650 ps budgets of the requester outputs and of the credit inputs leave no time for a shorter one. ``+min_gbps=X`` sets the throughput that the run must reach (default 51.2). The run prints its credits and round trip and then ``FIGURE throughput_gbps``. The other runs fail when these plusargs differ from their defaults.

A credit sampled at edge n can pay for a beat loaded into the port output register at edge n+3 (Falun-RRI interface, section Requester ports). A credit therefore comes back into use L + 4 cycles after the beat that spent it was loaded. To send one beat in every cycle, a port needs L + 4 credits in stepping A0. In stepping A1 four credits must be back before a line starts, and a port needs L + 7.

The workload spreads its lines over the four requesters, so each port carries about 15 GB/s, less than half of its 32 GB/s. The table gives the workload's throughput over its 8,000-cycle window on the RTL of both steppings.

.. list-table:: Throughput in GB/s against credits per requester and round trip
   :header-rows: 1

   * - Credits
     - A0, 1 cycle
     - A1, 1 cycle
     - A0, 4 cycles
     - A1, 4 cycles
   * - 4
     - 60.46
     - 60.37
     - 60.37
     - 46.53
   * - 5
     - 60.46
     - 60.49
     - 60.46
     - 51.20
   * - 6
     - 60.46
     - 60.48
     - 60.42
     - 56.89
   * - 8
     - 60.46
     - 60.46
     - 60.46
     - 60.49
   * - 16
     - 60.46
     - 60.46
     - 60.46
     - 60.46

At the round trip of one cycle both steppings carry the workload on four credits per requester, the fewest on which A1 starts a line, and the four-credit rule costs no throughput. It still holds lines back there. At four credits each port of A1 waited for its fourth credit at 1,647 or more of the 8,000 edges, and at eight or more credits at none. A round trip of four cycles stands for a router that returns the credit only when the beat has left its input buffer. At that round trip A1 needs five credits for 51.2 GB/s, which it reaches with no margin, and six for 56.89 GB/s. A0 keeps 60.37 GB/s or more on four.

The figures come from ``make credit-sweep`` at commit 616e4de, run on the RTL in the four-state simulator. The target writes the table to ``runs/credit_sweep.rst``.

Reference model
~~~~~~~~~~~~~~~

The reference model is a Python model of the block at its top ports, one ``ctrl_clk`` edge per call, with the credit rules of both steppings. It does not model the register slave or the crossing, so it reads and writes registers on the ctrl side. Its 54 tests check the idle latency of 11, a line as four beats in sector order, two lines completing in one cycle, the dropped sectors, the A0 and A1 credit rules, requesters without credits, release after the fourth beat, the release merge of four banks, sustained full rate, one line every four cycles per bank and per port, the register map, counters, write-one-to-clear, counter writes, credit overflow, error injection in both steppings and the first accepted edge after a ctrl reset. For stepping A1 they check the start with three and with four credits, credit pulses counted at the start and decrement edges, the edge of ``STATUS`` bit 2 against ``UNCORR_COUNT``, its write-one-to-clear with the set winning, and its value around both resets. All 54 pass.

Protocol models
~~~~~~~~~~~~~~~

The read return protocol was model-checked in Murphi before the RTL was written. ``make model`` runs two models outside CI, each verifier on four threads and stopped after five minutes, which counts as a failure. The properties, cuts and traces are given in full in the documents Protocol models and Protocol model findings.

The message model follows each tag as messages between the scheduler, the PHY, a bank, the repack partition and the requesters: issue, four sectors on two pseudo-channels, completion, staging, four beats under the A0 or A1 credit rule, the staging credit, release and reuse. A message that the receiving state does not expect is an error. The model checks slot and staging ownership, that every line arrives whole with sector 0 first and the right tag and data version, the order per tag and the conservation of credits. Its liveness property lets one requester stop returning credits for ever and requires that every line of the others is still delivered, which also covers a requester that withholds credits for a while. Its size is two banks, two requesters, two slots per bank and requester, four credits per port (the fewest with which the A1 rule starts a line) and at most two tags in flight per requester. To stay within five minutes it takes the four sectors of a line in one step, delivers every message except the staging credit in the step that sends it, and lets the read scheduler and the port allocator pick any eligible line, which contains the rotating priorities of the RTL. ECC, status, counters, resets, the register slave and the protocol errors other than duplicates are left out.

The bank pipeline model runs one bank cycle by cycle with the pipeline table and only the stalls and bypasses stated in section Slot bank: two writers per cycle into the arrival masks, the duplicate drop, ready bits, the read scheduler with both rotations, the four-cycle read, the staging credit and the release arbiter. It stops on a lost line, a line picked twice or incomplete, an accepted duplicate, a read of a row that the line has not written, a write and a read of one row at one edge, and a release before its staging credit, and it requires that every line can still be released. Around the bank it uses the earliest timing that any neighbour could have, a slot issued again in the cycle after ``rel_valid`` shows its release and a staging credit in the cycle after the fourth SRAM read, so it covers the slower real block. A run with three slots did not finish within five minutes (2,050,000 states after 278 s with 203,000 still queued), so the model runs at two sizes. Two requesters with one slot each cover the requester rotation and two pending releases, and one requester with two slots covers the slot pointer and a ready line that waits for its requester's busy bit. The interplay of both rotations in one run is left out, and so are the read path after the SRAM, the counters and the protocol errors other than duplicates.

.. list-table:: Protocol model runs (last full ``make model``, 3 min 30 s with translation and compilation)
   :header-rows: 1
   :widths: 26 40 20 14

   * - Run
     - Rules and size
     - Result
     - Verifier time (s)
   * - messages_a0
     - this specification, A0 credit rule
     - passes, 980,695 states
     - 68
   * - messages_a1
     - this specification, A1 credit rule
     - passes, 590,461 states
     - 46
   * - messages_bank_staging
     - the architecture plan's two staging lines per bank, one bank, three requesters with one slot each, two of them withholding credits, A1 credit rule
     - deadlock, as expected
     - below 1
   * - messages_release_at_read
     - the architecture plan's release at the fourth SRAM read, A0 credit rule
     - a free tag with its line still in the block, as expected
     - below 1
   * - bank_pipe_requesters
     - two requesters with one slot each
     - passes, 57,486 states
     - 23
   * - bank_pipe_slots
     - one requester with two slots
     - passes, 26,126 states
     - 8
   * - bank_pipe_late_duplicate
     - one requester with two slots, duplicates allowed until the scheduler sees the release
     - a duplicate accepted, as expected
     - below 1

The times vary by about a tenth with the load of the machine, and the state counts of the three runs that end in a violation vary because the threads reach it in different orders.

With the rules of this specification neither model finds a fault, under either credit rule. Under the architecture plan's rules the message model finds both faults of section Differences from the architecture plan. With two staging lines per bank, two requesters that withhold credits fill both lines, and the third requester's complete line is never staged. This happens under the A1 rule, so it does not depend on the A0 port hold. With the release at the fourth SRAM read, the scheduler holds a tag free while its line waits for credits and can issue it again. The bank pipeline model finds that a duplicate whose mask check comes after the release edge finds the mask clear and is written as a sector of the slot's next line, without a protocol event. The Falun-RRI interface states this outcome in section Meeting requests, together with the rule that the PHY and the scheduler never deliver a sector for a released tag. The models also show that no write meets a read of the same row, because every sector for a slot between its pick and its release is dropped without a write.

The models needed these decisions, which this specification takes over:

- The read scheduler starts with requester 0 and the lowest slot of each requester after reset, and the release arbiter with requester 0. Each rotation then continues after the last one served.
- The arrival mask is read and written in the same cycle, so a sector sees every write of the previous cycle without a forwarding path. If timing moves the mask read one stage earlier, the forwarding path becomes necessary and the bank pipeline model must be rerun with it.
- Only an accepted write that completes the mask sets a ready bit. A duplicate never does.
- The release clears the mask and wins over a write in the same cycle. Only a duplicate can meet the release of its slot, and it is dropped because its check reads the mask before the clear.
- A staging credit for a requester with no staged line, or with a release still pending, is an error in the bank. The models show that it cannot occur, and an assertion in the bank checks it.
- The order of one requester's lines across banks is free.

Each counterexample is a directed test of the testbench. The deadlock of two staging lines per bank is in the run ``test=credit``, with requesters 0 and 2 holding a staged line in every bank while requester 1's lines of the same banks are delivered and released. The early release is in the run ``test=directed``, where a line waits for credits for 120 cycles without its tag being released and the reused tag follows its old line with new data. The late duplicate is in the run ``test=protocol``, where a duplicate of sector 2 is swept from eight edges before its tag's ``rel_valid`` to three edges after it. The sweep starts three edges before the cycle in which beat 3 is at the port, because in the RTL a duplicate from that cycle on already misses the mask. The reference model, driven through the same sweep, changes its outcome at the same edge.


RTL freeze
----------

The RTL is frozen at commit cf133cd, after the placements and routed layouts of every level asked for no further change. From then on an RTL change needs a reason from a report, a review or a failing test. At the freeze the starting utilizations give these outlines: each bank 37.896 x 144.72 um, the repack partition 105.84 x 165.24 um, and the top 110.16 x 504.90 um (55,620 um2). The testbench covers 100% of the RTL's lines and branches.

Differences from the architecture plan
--------------------------------------

This specification departs from the Falun-RRI architecture plan in three points.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Architecture plan
     - This specification
     - Reason
   * - Two staging lines per bank, and a bank stages at most one line per requester.
     - Sixteen staging lines, one per bank and requester. The rule of one staged line per requester becomes structural, and two ports no longer contend for one bank.
     - Second review, case 1. Two requesters without credits filled both staging lines of each bank and stopped the other two requesters.
   * - A slot is released after the fourth SRAM read of its line.
     - A slot is released when the line's fourth beat has left the requester port (staging credit). The arrival mask is cleared at release, so a sector for a slot that was read but not released is dropped as a duplicate.
     - Second review, case 2. A tag could be released and reused while its old line still waited for credits.
   * - The credit pulse is counted without an input register.
     - Credit pulses are registered at the north edge before the counter, which counts them one cycle later.
     - The 650 ps input budget leaves 320 ps inside the block, too little for the pin and the one-cycle credit loop together.

The sixteen staging lines roughly double the cell area of the repack partition against the architecture plan. With the outlines derived from counted area (section Outline and regions), the block is narrower and taller than the architecture plan's first estimate of about 150 x 410 um, because the banks are much narrower than the plan's 60 um and the repack partition is taller.
