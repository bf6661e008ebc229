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

SLOTS is a parameter of ``rri_pkg`` with the legal values 24, 28 and 32. It is planned at 32 and is set within that range after the first synthesis. Slot s of a bank belongs to requester ``s[1:0]``. At 32 slots a requester owns eight slots in each bank and 32 tags in all. A slot at or above SLOTS is a protocol error, which can only occur at 24 and 28.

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

The testbench reports the idle latency as the largest edge number, counted as above, at which the port output register takes beat 0 of an isolated line. By this table it is 11.

The DFI side accepts two sectors per cycle (64 GB/s), which is more than the channel's 51.2 GB/s. A bank reads at most one line every four cycles (32 GB/s) and a requester port carries one beat per cycle (32 GB/s). The full rate therefore needs the traffic to be spread across banks and requesters. A bank stages one line per requester and frees it only after the line's last beat has left the port. One pair of bank and requester therefore carries about one line every 12 to 13 cycles (about 10 GB/s), an estimate from the edge table. The workload run of the testbench measures the throughput against the specification's 51.2 GB/s.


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

All outputs come from registers. The ECC event pulses may lag ``bk_valid`` by a fixed number of cycles.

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
     - written as 0 and not checked

The Verilog model of the macro in the platform has other ports and ORs new data into the old word. The project therefore models the macro itself, with the Liberty pin names. In this model a write replaces the row, ``wmask`` is tied to ones, a row written at one edge reads back from the next edge, and a read and a write of one row at the same edge is an error. The bank cannot produce that collision because the mask of a slot stays full from its last write until its release, and no sector is written to a full slot.

The ``wclk`` and ``rclk`` of each column are gated by its write and read enables through four ``rri_clock_gate`` cells per bank. The macro view charges energy on each clock transition (section SRAM power).

Arrival masks and ready bits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slot has a four-bit arrival mask and a ready bit, both zero after reset. Between edges 3 and 4 the bank reads the mask bit of each valid sector. A sector whose bit is already set is a duplicate. It is dropped without an SRAM write and reported on ``ev_dup``.

The accepted sectors of both pseudo-channels are merged into the new mask, also when they name one slot. The result of the previous cycle is forwarded to the lookup, which keeps both sectors of one slot on consecutive cycles. A slot whose mask becomes 1111 through an accepted write sets its ready bit. Any number of slots can become ready in one cycle, because readiness is a bit per slot and is not queued.

The ready bit is cleared when the scheduler picks the slot. Because the mask is cleared only at release, a sector for a slot that was read but not yet released is a duplicate.

Read scheduler
~~~~~~~~~~~~~~

For each requester r the bank keeps a busy bit and the number of the staged slot. ``busy[r]`` is set from the pick of a line of requester r until that line's release. A slot s is eligible when ``ready[s]`` is set and ``busy[s[1:0]]`` is clear. The scheduler gives rotating priority to the requesters, starting after the last one picked, and inside a requester it uses a rotating pointer that starts after that requester's last picked slot. A pick sets ``busy[r]`` and the staged slot, and clears the ready bit.

A line is read in four consecutive cycles.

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

The next line can start in the cycle after the fourth read. A bank therefore reads at most one line every four cycles.

Read path and SEC-DED
~~~~~~~~~~~~~~~~~~~~~

One edge after a read, the SRAM output register takes the selected column (320 bits) with the slot and the beat index. At the next edge four (72,64) decoders and the status compare load the beat register, which drives ``bk_*``. Because the encoders sit in the top, the code also covers the spine.

The code is the (72,64) Hsiao code. Data bit i takes the i-th of the odd-weight columns in ascending order, which are the 56 columns of weight three followed by the first eight of weight five, and check bit j takes the column with only bit j set. The functions are in ``rri_pkg``. A single-bit error in the data or the check bits of a word is corrected, and a double-bit error is uncorrectable.

A beat is uncorrectable when a word has an uncorrectable error, or when its status word differs from ``{parity, beat, slot}`` of the line or fails parity. An uncorrectable beat carries the data as read. A beat with a corrected word and an uncorrectable condition reports only the uncorrectable status. Each beat raises at most one event, ``ev_corr`` or ``ev_uncorr``. The status codes are those of the requester ports (Falun-RRI interface, section Requester ports).

Staging credit and slot release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The repack partition pulses ``stg_free[r]`` when the fourth beat of this bank's line for requester r has left its port. The bank registers the pulse and sets ``rel_pending[r]``. The release arbiter issues at most one release every four cycles, which the top's single holding register per bank relies on. It picks a pending requester in rotating order, drives ``rel_valid`` and ``rel_slot`` with the staged slot from a register, and clears ``rel_pending[r]``, ``busy[r]`` and the slot's arrival mask.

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

The partition holds sixteen staging lines, one for each pair of bank and requester. Line (b, r) takes only lines of requester r from bank b. It holds four beats of 256 data bits and 2 status bits, a present bit per beat and the slot number. At edge 8 the repack input register takes the beat of each bank, and at edge 9 the beat is written into line (b, ``slot[1:0]``) at its beat index. Each beat entry has its own clock gate. The input register keeps the staging flops off the ports of the partition. Staging is therefore internal and can be gated.

A requester without credits can fill only its own four lines and does not block another requester. Because a bank stages at most one line per requester, two lines of one tag cannot be staged together.

Allocator and credits
~~~~~~~~~~~~~~~~~~~~~

Each requester port R has a five-bit credit counter of beats, zero after reset. ``reqR_credit`` is registered at the north edge, and a registered pulse adds one at the next edge. An increment and a decrement in one cycle cancel. A pulse that would take the count above 31 is dropped and pulses ``credit_overflow``.

An idle port chooses among the banks whose line for it has beat 0 present and has not started, with rotating priority. At edge 10 the allocator checks the credit, picks the bank, decrements the credit and loads the crossbar select register and the beat counter, so the beats of a line can go out back to back. Each later beat needs its beat present and a credit, which it decrements.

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

The port output register (edge 11) drives ``reqR_valid`` for one cycle per beat, with the staged data and status, ``reqR_tag = {slot, b}`` and ``reqR_sector`` equal to the beat index. The beats of a line leave in order on one port and are not interleaved with another line. When beat 3 leaves line (b, R) the line is freed, and ``bankb_stg_free[R]`` pulses from a register. Lines of one requester from several banks leave in an order set by the rotating priority. The order within one tag is kept because a tag is not reused before its release.

Credit loop
~~~~~~~~~~~

The credit check, bank pick, credit decrement and select registers form a loop of one cycle at the north edge. Change a of stepping A1 enters this loop with up to three spare gates. A0 must keep at least 150 ps of setup slack at the slow corner on each path of the loop (section Sizes and margins). The paths are those from the credit counters, the present bits and the priority pointers to the credit counters, the select registers and the beat counters. The staging lines of port R stand below the pins of that port, which keeps the paths from the present bits to the allocator short.


Top
---

DFI capture and encoders
~~~~~~~~~~~~~~~~~~~~~~~~

The capture registers sit next to the DFI pins and take both pseudo-channels at edge 1. At edge 2 the top encodes each 64-bit word (eight encoders), checks the sector index against the pseudo-channel and the slot against SLOTS, decodes the bank and loads the spine launch register. A sector that fails either check is dropped there and counted as one protocol event, also when both checks fail.

Spine
~~~~~

The launch register drives the four banks through the centre column. Data, check bits, slot and sector of each pseudo-channel go to all four banks on the same wires, and only the valid bits are decoded per bank. The spine therefore carries about 600 wires instead of four copies. The path from the launch register to a bank input register is one cycle long and spans up to about 330 um. Repeaters for it stand in the spine.

Release merge
~~~~~~~~~~~~~

Each bank has a holding register at the top, loaded by its ``rel_valid``. In each cycle one held release is sent in rotating order, and ``rel_valid`` and ``rel_tag = {slot, bank}`` come from an output register. When four banks release in one cycle, all four are held and leave in four consecutive cycles. One holding register per bank is enough because a bank releases at most one slot every four cycles.

Counters and status
~~~~~~~~~~~~~~~~~~~

The bank events, the top's protocol drops and ``credit_overflow`` are registered at the top before they are counted. The three 16-bit saturating counters, the status register and the credit counts are specified in Falun-RRI interface, section Registers. They all live in the ctrl domain. The status bit for stepping A1 is bit 2, and its write data bit, write strobe and read multiplexer bit are present in A0. A counter loads the value written to it, so write data bits 0 to 15 reach the ctrl domain.

Register slave and crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AHB-Lite slave runs on ``fab_clk`` and uses ``fab_rst_n`` directly. A transfer is captured into held address, write data and direction registers, which have no reset, and ``HREADYOUT`` goes low. The request then crosses to the ctrl domain as a four-phase handshake through ``rri_sync``:

1. The fab side raises ``req``.
2. The ctrl side sees ``req``, performs the access in one cycle, holds the read data in a register without reset and raises ``ack``.
3. The fab side sees ``ack``, completes the transfer and drops ``req``.
4. The ctrl side sees ``req`` low and drops ``ack``. The fab side waits for ``ack`` low before it raises the next request.

The write data is taken in the data phase. Each domain receives a synchronized copy of the other's reset. A transfer ends with ERROR while the fab side sees the ctrl domain in reset, and so does a transfer in flight when the fab side sees the ctrl reset, also when ``ack`` is seen in the same cycle. After its own reset the ctrl side takes a request only after it has seen ``req`` low once.

The held address, write data and read data are stable for at least two cycles of the receiving clock before they are sampled. Their paths across the domains are therefore constrained to one period of the receiving clock as a maximum delay, which keeps the bits of a word within the synchronizer's delay of each other. The synchronizer inputs are the only other paths between the clocks.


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

Timing is closed at the slow corner (SS, 0.63 V, 100 C) with on-chip variation, and hold also at the fast corner. The clock uncertainty is 30 ps for setup and 8 ps for hold. SLVT cells are at most 32% of the cells at each level. The SRAM macro has only a typical timing view, so its paths carry a 10% derate and their figures are estimates.

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind the ``rri_clock_gate`` wrapper, with the test enable on ``scan_en``. The RTL instantiates four per bank for the SRAM clocks and one per staging beat entry in the repack partition (64). Flops use synchronous reset only, because no ASAP7 scan flop has an asynchronous reset. Two-flop synchronizers are behind the ``rri_sync`` wrapper.

Modes and scan
~~~~~~~~~~~~~~

The functional mode ``func`` runs the clocks above with ``scan_en`` low. In the scan shift mode ``shift`` both clock ports carry the 100 MHz shift clock, ``scan_en`` is high and both resets are held inactive. Chains stay inside one clock domain, are stitched by location after a first placement, and include every spare flop.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 20 16 14 50

   * - ``scan_in`` and ``scan_out`` bits
     - Level
     - Domain
     - Flops per chain (estimate)
   * - 0
     - top
     - ctrl
     - about 1,850
   * - 1
     - top
     - fab
     - about 150
   * - 2 to 9
     - banks 0 to 3, two each
     - ctrl
     - about 770
   * - 10 to 17
     - repack
     - ctrl
     - about 2,380

Resets
~~~~~~

``ctrl_rst_n`` is a channel reset. The scheduler, the PHY read path and the requesters are reset with it, because a reset of the ctrl domain alone loses the credits and the slots in flight. It passes a two-flop synchronizer, then a distribution register at the top for each level, and each level registers it once more before use. The ctrl logic of the top has the same depth, so all ctrl flops enter and leave reset at the same edge.

Let E1 be the first ``ctrl_clk`` edge that samples ``ctrl_rst_n`` high. The ctrl logic works normally from E5. DFI sectors and credit pulses sampled at E5 or later are accepted, and those sampled earlier are dropped without a count. Entry into reset takes the same four edges. If A1 is the first edge that samples ``ctrl_rst_n`` low, the ctrl flops are reset at A5 and stay in reset until E5.

``fab_rst_n`` is the bus HRESETn, which deasserts in step with ``fab_clk``. The slave uses it without a synchronizer, and only its copy in the ctrl domain passes two flops. Let F1 be the first ``fab_clk`` edge that samples ``fab_rst_n`` high. An address phase sampled at F1 is accepted.

The fab side sees the ctrl domain enter or leave reset at most 12 ns after the ``ctrl_clk`` edge that first samples the new level of ``ctrl_rst_n``, and not before the second ``fab_clk`` edge after it. Until then a transfer gets the response of the old state.

.. list-table:: Reset lengths and first accepted inputs
   :header-rows: 1
   :widths: 14 20 66

   * - Reset
     - Minimum assertion
     - First accepted after release
   * - ``ctrl_rst_n``
     - 16 ``ctrl_clk`` cycles
     - DFI sectors and credit pulses sampled at E5. An AHB transfer whose address phase is sampled at the first ``fab_clk`` edge after E1 ends with ERROR, and one sampled after the window above completes normally.
   * - ``fab_rst_n``
     - 4 ``fab_clk`` cycles
     - AHB address phase sampled at F1

The ctrl reset needs four edges to reach the flops and one edge of reset. The fab side must also see it, to end a transfer in flight with ERROR, and its synchronizer needs the level for up to three ``fab_clk`` cycles (7.5 ns). A shorter ctrl reset could leave the fab side waiting for an acknowledge that the reset ctrl side does not send. Sixteen cycles cover both with margin. The fab reset needs four ``fab_clk`` cycles so that the ctrl side of the crossing, reset through its synchronizer within three ``ctrl_clk`` cycles, has dropped ``ack`` and the fab side's synchronizer has flushed it before F1.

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

After a ctrl reset each requester returns its initial credits again, from E5 on. A write cut off by ``fab_rst_n`` takes effect in full or not at all, because the ctrl side performs it in one cycle from held registers.


Floorplan and clocking
----------------------

Outline and regions
~~~~~~~~~~~~~~~~~~~

The outline is a rectangle, and the data flows from the south edge to the north edge. Sizes below are estimates from section Sizes and margins and will be derived again from the counted cell area of the first synthesis.

.. list-table:: Regions, south to north (estimate)
   :header-rows: 1
   :widths: 24 46 30

   * - Region
     - Place and contents
     - Size (um)
   * - top, south strip
     - full width along the south edge. DFI capture, encoders and launch registers in the middle, register slave and release merge at the west end.
     - 121 x 25
   * - ``u_bank0``, ``u_bank1``
     - lower row, west and east of the spine
     - 44 x 144 each
   * - spine (top)
     - centre column from the south strip to the repack partition
     - 33 x 298
   * - ``u_bank2``, ``u_bank3``
     - upper row, west and east of the spine
     - 44 x 144 each
   * - ``u_repack``
     - full width below the north strip
     - 121 x 139
   * - top, north strip
     - full width along the north edge, requester port buffers
     - 121 x 5

Plain channels between partitions are at most 12 um wide and are 5 um in the estimate. The top's logic in the south strip, the spine and the north strip lies outside that limit. Banks 1 and 3 are placed mirrored about the y axis. Each bank then has its input pins on its spine edge and its output pins on its north edge. The outputs of the lower banks cross the upper banks on M7, which the banks leave free. The spine's repeaters, the release holding registers and the event registers that the top places before its counters stand in the spine next to the pins that drive them.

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
     - requester ports, west to east in port order
   * - west
     - clocks, resets, slot release, AHB-Lite and scan

In a bank, ``ctrl_clk``, ``rst``, scan, ``sp_*``, ``rel_*`` and ``ev_*`` are on the spine edge, and ``bk_*`` and ``stg_free`` on the north edge. In the repack partition the requester ports are on the north edge above the logic of their port, and the bank inputs are on the south edge above the bank that drives them. Its clock, reset, scan, ``bankB_stg_free``, ``credit_countR`` and ``credit_overflow`` pins are on the south edge beside the spine.

Bank placement
~~~~~~~~~~~~~~

A macro is 8.36 um wide and 28 um tall, with its signal pins on M4 along one long edge and obstructions up to M4. The two columns of a bank stand as two stacks of five macros along the bank's outer edge, with the check macro in the middle of each stack. Macros are placed in R0 or MY only, with the pin edge facing the logic. The outer stack reaches the logic over the inner stack on M5 and M6, through a channel between the stacks. The input registers stand along the spine edge, the SRAM output register beside the stacks and the beat register along the north edge.

Repack placement
~~~~~~~~~~~~~~~~

The input registers stand along the south edge. The four staging lines of port R are placed in the quarter of the width below that port's pins, so the 16:1 read multiplexer is local and only the write data crosses the partition. The credit counters, the allocators and the port output registers sit against the north edge.

Clock tree
~~~~~~~~~~

``ctrl_clk`` enters on the west edge next to the south strip. The top's tree runs up the spine and reaches each partition's clock pin, and each partition has its own tree. The port registers of each partition stay on ungated branches so that their skew can be held to the sign-off limit. The top balances the arrival at the partitions' port registers against its own launch and capture registers, and flat timing across the hierarchy checks the sum. ``fab_clk`` reaches only the register slave at the west end of the south strip. The trees are built to meet the clock slew limit at the slow corner.

Layers, power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Partitions route signals up to M6 and the top up to M7. Partition grids use rails on M1 and M2 and straps on M5 and M6, and end on M6 straps, which are their supply pins. The top adds straps on M7 to M9 and connects its M7 straps to the partitions' M6 straps.

The static drop limit of 3% per rail is split equally between the levels, because the drops add. Each partition may drop 1.5% below its M6 straps, and the top 1.5% from its M9 straps to the partition pins. The top's IR run is fed at point sources on its M9 straps, 40 um apart along each strap, which is the via pitch at which the chip grid must connect to them. It is not fed over the whole strap.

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

Spare cells stand in clusters with their inputs tied and their outputs open. Because ASAP7 has no MUX2 cell, a cluster holds an AO22x1 and an extra inverter for the select in its place.

.. list-table:: Spare cluster
   :header-rows: 1
   :widths: 50 20 30

   * - Cell
     - Count
     - Area (um2)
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
     - 7
     - 0.8748

Clusters fill 2 to 3% of each level's cell area. Each cluster's flop sits on an existing ungated clock leaf and on a scan chain. In the repack partition and the top no cell may be more than 20 um from a cluster. In two dimensions this holds for a grid pitch of at most 28 um. In a strip of height t with one row of clusters along its centre line, it holds for a spacing of at most 2 sqrt(20² - (t/2)²) um, which is 39 um in the north strip, 31 um in the south strip and 22 um along the spine. Extra clusters stand next to each of the four allocators and next to the status register, where the A1 changes land.

The base stepping A0 ships without two changes. Stepping A1 adds them with spare cells and metal and via edits only, on the signed-off A0 databases. No instance is added, moved or resized, and the banks are the same in both steppings. The RTL for A1 is A0 with a patch, and the A1 netlist must be proved equivalent to it.

.. list-table:: Changes of stepping A1
   :header-rows: 1
   :widths: 10 40 50

   * - Change
     - Function
     - Cells (estimate, at most 30 each)
   * - a
     - A line starts only when the requester holds credits for all four beats (repack allocator, in the credit loop).
     - per port a NOR2, an INV and a NAND2 form ``credit >= 4`` from bits 4 to 2, and an AO22x1 with an INV selects it for the start condition. About 20 in all.
   * - b
     - Sticky status bit 2, set by an uncorrectable ECC event of any bank and cleared by writing one (top, ctrl domain).
     - two NOR2 and a NAND2 for the OR of the four events, a spare flop, a NAND2, an AOI21 and an INV for set and clear. The read multiplexer input moves from its tie to the flop. About 8.


Sizes and margins
-----------------

Slot count
~~~~~~~~~~

The block holds 4 x SLOTS lines of 128 bytes. At 32 slots that is 16 KB, which covers 16384 / 51.2 = 320 ns of loaded read latency at the channel's full rate. At 24 slots it covers 240 ns.

Cell area
~~~~~~~~~

The cell area A of a level is estimated as 0.3645 n\ :sub:`flop` + 0.10 n\ :sub:`other` um2. The first term is the SDFHx1 scan flop, and 0.10 um2 is an assumed average for the other cells (a NAND2x1 is 0.087 um2 and an XOR2 0.175 um2). The flop counts follow from the function above.

.. list-table:: Size estimates (replaced by the first synthesis count)
   :header-rows: 1
   :widths: 22 14 16 14 18 16

   * - Level
     - Flops
     - Other cells
     - Cells
     - Cell area (um2)
     - Macros
   * - ``rri_bank``, each
     - 1,500
     - 8,500
     - 10,000
     - 1,400
     - 10
   * - ``rri_repack``
     - 18,800
     - 15,000
     - 34,000
     - 8,400
     - 0
   * - ``rri``, own logic
     - 2,000
     - 8,000
     - 10,000
     - 1,500
     - 0

In the bank the flops are the input registers (592), the SRAM output register (328), the beat register (266), the masks and ready bits (160) and about 100 for the scheduler and release. The other cells are mostly the four decoders and the mask logic. In the repack partition the staging lines hold 16,512 data and status flops, the input registers 1,064 and the port output registers 1,072. The other cells are mostly the 16:1 read multiplexers, 258 bits wide for each port. The sum is about 84,000 cells before tap cells, clock trees, timing repair and spare cells. These figures are estimates until the first synthesis count replaces them.

Outline
~~~~~~~

Utilization is the standard-cell area over the core area less the macros and their halos. It starts at U\ :sub:`bank` = 0.52 and U\ :sub:`repack` = 0.50, the lower figure because the crossbar is bound by wiring.

.. list-table:: Outline derivation (estimate)
   :header-rows: 1
   :widths: 20 50 30

   * - Size
     - Formula
     - Estimate (um)
   * - bank height
     - 5 x 28.0 + 2h, with a halo h = 2 um
     - 144
   * - bank width
     - 2 x 8.36 + k + A\ :sub:`bank` / (U\ :sub:`bank` x bank height), with k = 8 um for the halos and the channel between the stacks
     - 44
   * - spine width
     - N / (f (1/0.048 + 1/0.064)), for N = 598 wires on the vertical layers M5 and M7 with a share f = 0.5 of their tracks
     - 33
   * - block width
     - 2 x bank width + spine width
     - 121
   * - repack height
     - A\ :sub:`repack` / (U\ :sub:`repack` x block width)
     - 139
   * - block height
     - south strip + 2 x bank height + repack height + north strip + 2 channels, with 25, 5 and 5 um
     - 467

The outline is about 121 x 467 um at the estimate. The spine wires are the data, check bits, slot and sector of both pseudo-channels (2 x 295) and eight valid bits. At the estimate the spine spans about 300 um from the launch registers to the far end of the upper banks.

Credit-loop reserve
~~~~~~~~~~~~~~~~~~~

Change a puts up to three spare gates in series into the credit loop. With each gate up to 20 um away from the logic it joins, the three gates and their wires take 55 to 145 ps at the slow corner (Falun-RRI design review, R8). A0 keeps a reserve of 150 ps of setup slack on each path of the loop, which covers the upper figure.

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

Each partition port gets 300 ps of the cycle inside the partition (270 ps after the uncertainty) and 700 ps outside, as an input or output delay. The split follows from the paths that cross the partition boundaries.

.. list-table:: Partition budgets
   :header-rows: 1
   :widths: 32 24 44

   * - Path
     - Partition pins (input or output delay)
     - Part of the top
   * - launch register to bank input register, up to about 330 um
     - ``sp_*``: 700 ps
     - 700 ps from the launch clock to the bank pin, including the repeated spine
   * - bank output register to repack input register
     - ``bk_*``: 700 ps, ``bankB_*``: 700 ps
     - 400 ps of wire, across an upper bank on M7 for the lower banks
   * - repack output register to requester pin
     - ``reqR_*``: 700 ps
     - 50 ps for the north strip buffer, after which 650 ps lie outside the block
   * - requester pin to credit register
     - ``reqR_credit``: 700 ps
     - 50 ps for the north strip buffer
   * - repack to bank (``stg_free``)
     - 700 ps at both ends
     - 400 ps of wire
   * - partition to top registers (``rel_*``, ``ev_*``, ``credit_countR``, ``credit_overflow``, and ``rst`` in the other direction)
     - 700 ps
     - 700 ps for the wire and any logic before the receiving register

In the shift mode the scan ports have half the 10 ns period outside each level.

Spare cell count
~~~~~~~~~~~~~~~~

The number of clusters is 0.025 A / 0.8748, which is about 40 per bank, 240 in the repack partition and 43 in the top at the estimate, before the extra clusters for the A1 changes. In the repack partition the area rule gives a cluster about every 8.5 um, well inside the 20 um rule. In the top the distance rule needs about 30 clusters along the strips and the spine, fewer than the area rule gives.


Protocol models
---------------

Two Murphi models check the protocol at the smallest size at which requests collide (two banks, two requesters, two slots per bank and requester, small credit counts). ``make model`` runs them outside CI. A model that runs past five minutes is cut down, and what it then leaves out is stated with its results.

The message model follows a tag from its issue by the scheduler, through its four sectors from two pseudo-channels in any order, completion, staging, the ports under the A0 and A1 credit rules, release on the staging credit, to reuse of the tag. A message that a state does not expect is an error. It checks slot ownership, the data (each line whole, sector 0 first, right tag), order per tag and freedom from deadlock with requesters that withhold credits for a while. It also runs the architecture plan's rules (two staging lines per bank for all requesters, release after the fourth SRAM read) and must find the two faults of the second review there.

The bank pipeline model runs the bank cycle by cycle with the tables above and only the stalls and bypasses stated here: two writers per cycle into the arrival masks, duplicate drop, ready bits, the read scheduler, the four-cycle read, the staging credit and the release arbiter. It checks that no line is lost or picked twice, that no write meets a read of the same row, that no release precedes its staging credit, and that the bank does not deadlock.

Findings
~~~~~~~~

The models' results are recorded in the run records. Each counterexample becomes a directed test of the testbench.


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

The sixteen staging lines roughly double the cell area of the repack partition against the architecture plan, and the outline estimate changes from 150 x 410 um to about 121 x 467 um.
