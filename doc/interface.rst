Falun-RRI interface
===================

Falun-RRI takes read sectors from the PHY's DFI read path on its south edge and delivers complete lines to four requester ports of the network on its north edge. On its west edge it returns freed tags to the scheduler and serves a register slave on the fabric's AHB-Lite bus. All ports except the AHB-Lite ones belong to ``ctrl_clk``. Inputs are sampled at rising edges, and outputs change after rising edges.

The pipeline, the reset sequence (edges E1, E5 and F1) and the reset lengths are specified in Falun-RRI specification, sections Pipeline and Resets.


Ports
-----

Input and output delays are given against the port's clock. Their minimum is zero.

.. list-table::
   :header-rows: 1
   :widths: 30 7 8 8 12 35

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Budget and note
   * - ``ctrl_clk``
     - in
     - 1
     - west
     -
     - 1.0 ns, 10 ns in shift mode
   * - ``fab_clk``
     - in
     - 1
     - west
     -
     - 2.5 ns, asynchronous to ``ctrl_clk``, 10 ns in shift mode. It may stop while no AHB transfer is in flight, also during a ctrl reset. The ctrl domain does not need it. Accesses after a restart are given in section Register access around resets.
   * - ``ctrl_rst_n``
     - in
     - 1
     - west
     - ``ctrl_clk``
     - active low, synchronized inside
   * - ``fab_rst_n``
     - in
     - 1
     - west
     - ``fab_clk``
     - active low, must deassert in step with ``fab_clk``
   * - ``dfi_pc0_valid``, ``dfi_pc1_valid``
     - in
     - 1
     - south
     - ``ctrl_clk``
     - 400 ps input
   * - ``dfi_pc0_data``, ``dfi_pc1_data``
     - in
     - 256
     - south
     - ``ctrl_clk``
     - 400 ps input
   * - ``dfi_pc0_tag``, ``dfi_pc1_tag``
     - in
     - 7
     - south
     - ``ctrl_clk``
     - 400 ps input
   * - ``dfi_pc0_sector``, ``dfi_pc1_sector``
     - in
     - 2
     - south
     - ``ctrl_clk``
     - 400 ps input
   * - ``req0_valid`` to ``req3_valid``
     - out
     - 1
     - north
     - ``ctrl_clk``
     - 650 ps output
   * - ``req0_data`` to ``req3_data``
     - out
     - 256
     - north
     - ``ctrl_clk``
     - 650 ps output
   * - ``req0_tag`` to ``req3_tag``
     - out
     - 7
     - north
     - ``ctrl_clk``
     - 650 ps output
   * - ``req0_sector`` to ``req3_sector``
     - out
     - 2
     - north
     - ``ctrl_clk``
     - 650 ps output
   * - ``req0_status`` to ``req3_status``
     - out
     - 2
     - north
     - ``ctrl_clk``
     - 650 ps output
   * - ``req0_credit`` to ``req3_credit``
     - in
     - 1
     - north
     - ``ctrl_clk``
     - 650 ps input
   * - ``rel_valid``
     - out
     - 1
     - west
     - ``ctrl_clk``
     - 450 ps output
   * - ``rel_tag``
     - out
     - 7
     - west
     - ``ctrl_clk``
     - 450 ps output
   * - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``
     - in
     - 1
     - west
     - ``fab_clk``
     - 1.25 ns input
   * - ``ahb_haddr``
     - in
     - 12
     - west
     - ``fab_clk``
     - 1.25 ns input
   * - ``ahb_htrans``
     - in
     - 2
     - west
     - ``fab_clk``
     - 1.25 ns input
   * - ``ahb_hsize``
     - in
     - 3
     - west
     - ``fab_clk``
     - 1.25 ns input
   * - ``ahb_hwdata``
     - in
     - 32
     - west
     - ``fab_clk``
     - 1.25 ns input
   * - ``ahb_hrdata``
     - out
     - 32
     - west
     - ``fab_clk``
     - 1.25 ns output
   * - ``ahb_hreadyout``
     - out
     - 1
     - west
     - ``fab_clk``
     - 1.25 ns output
   * - ``ahb_hresp``
     - out
     - 1
     - west
     - ``fab_clk``
     - 1.25 ns output, 0 OKAY, 1 ERROR
   * - ``scan_en``
     - in
     - 1
     - west
     - shift clock
     - low in functional mode
   * - ``scan_in``
     - in
     - 18
     - west
     - shift clock
     - shift mode only
   * - ``scan_out``
     - out
     - 18
     - west
     - shift clock
     - shift mode only

The DFI pins of pseudo-channel 0 take the west half of the south edge and those of pseudo-channel 1 the east half. The requester ports run west to east in port order. The budgets assume that every input is driven by a ``BUFx4_ASAP7_75t_R`` and that every output drives 10 fF.

DFI inputs
~~~~~~~~~~

Each pseudo-channel delivers at most one sector per cycle, with its valid high and the tag and sector index aligned with the data. The block cannot stall the PHY and accepts a sector on each pseudo-channel in each cycle. While valid is low the other inputs are ignored. Bits 64k+63 to 64k of the data are word k of the sector.

Pseudo-channel 0 may carry sectors 0 and 1 and pseudo-channel 1 sectors 2 and 3. The tag names bank ``tag[1:0]``, slot ``tag[6:2]`` and requester ``tag[3:2]``. A sector on the wrong pseudo-channel, a slot at or above SLOTS and a repeated sector are protocol errors and are dropped (section Meeting requests).

Requester ports
~~~~~~~~~~~~~~~

A line leaves on the port of its requester as four beats in sector order 0, 1, 2, 3. ``reqR_valid`` is high for one cycle per beat, and the beats of one line are not interleaved with another line on that port. ``reqR_tag`` is the line's tag, ``reqR_sector`` the beat's sector index and ``reqR_data`` its 256 bits. While valid is low the other outputs of the port are undefined and must not be used.

.. list-table:: Beat status
   :header-rows: 1
   :widths: 12 50 38

   * - ``reqR_status``
     - Meaning
     - Data
   * - 00
     - no error
     - as stored
   * - 01
     - at least one word had a single-bit error in its data or check bits, which was corrected
     - corrected
   * - 10
     - a word had an uncorrectable error, or the stored sector status did not match the slot and sector
     - as read, uncorrected
   * - 11
     - not used
     -

Credits count beats. A pulse of one cycle on ``reqR_credit`` returns one credit, and a high level for n cycles returns n credits. Port R has a five-bit counter, which is zero after reset. A credit pulse sampled at edge n is counted at edge n+1 and can pay for a beat at the earliest when that beat is loaded into the port output register at edge n+3.

In stepping A0 a line starts with one credit, and each later beat waits until a credit is available. Cycles without valid can therefore separate the beats of a line, and the port sends nothing else meanwhile. In stepping A1 a line starts only when the port holds at least four credits, and its four beats leave in four consecutive cycles. The pulse that brings the count to four, sampled at edge n, lets beat 0 be loaded into the port output register at edge n+3 at the earliest, as a single credit does in A0.

Slot release
~~~~~~~~~~~~

``rel_valid`` is high for one cycle with a freed tag on ``rel_tag``. At most one tag is released per cycle. The tag of each delivered line is released once, after its line's beat 3 has been at the requester pins (section Event timing). Releases from different banks that wait at the same time leave in rotating order, starting with the bank after the one that was released last (bank 0 first after reset). A line that does not receive all four sectors is not released. While ``rel_valid`` is low, ``rel_tag`` is undefined.

Scan
~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - ``scan_in`` and ``scan_out`` bits
     - Chain
   * - 0
     - top, ``ctrl_clk`` flops
   * - 1
     - top, ``fab_clk`` flops
   * - 2 and 3, 4 and 5, 6 and 7, 8 and 9
     - banks 0, 1, 2 and 3
   * - 10 to 17
     - repack partition

In the shift mode both clock ports carry the shift clock, ``scan_en`` is high and both resets are held high. While ``scan_en`` is low every ``scan_out`` bit is low. ``scan_en`` must stay low in functional operation. Raising it opens every clock gate, so staged lines are overwritten, and the block's behaviour is then not specified. The chain lengths are given in Falun-RRI specification, section Modes and scan.

Outputs during reset
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Output
     - ``ctrl_rst_n`` in effect
     - ``fab_rst_n`` in effect
   * - ``req0_valid`` to ``req3_valid``
     - low
     - unchanged by the reset
   * - ``rel_valid``
     - low
     - unchanged by the reset
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - ERROR responses to transfers (section Register access around resets)
     - high and OKAY, and no transfer is taken

The ctrl flops are reset from edge A5 until E5 (Falun-RRI specification, section Resets). Valid outputs can still pulse after edges A1 to A4, and the requesters and the scheduler, which are reset with the block, must ignore them.


Registers
---------

The register slave decodes 4 KB and accepts word accesses only. All registers are 32 bits wide, and bits not listed read as zero and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 14 48

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0x5252_4930
     - identification
   * - 0x004
     - ``SLOTS``
     - RO
     - 32
     - slots per bank
   * - 0x008
     - ``STATUS``
     - RW1C
     - 0
     - sticky error bits
   * - 0x00C
     - ``CORR_COUNT``
     - RW
     - 0
     - [15:0] corrected beats
   * - 0x010
     - ``UNCORR_COUNT``
     - RW
     - 0
     - [15:0] uncorrectable beats
   * - 0x014
     - ``PROTO_COUNT``
     - RW
     - 0
     - [15:0] dropped sectors
   * - 0x018
     - ``CREDIT0``
     - RO
     - 0
     - [4:0] credit counter of port 0
   * - 0x01C
     - ``CREDIT1``
     - RO
     - 0
     - [4:0] credit counter of port 1
   * - 0x020
     - ``CREDIT2``
     - RO
     - 0
     - [4:0] credit counter of port 2
   * - 0x024
     - ``CREDIT3``
     - RO
     - 0
     - [4:0] credit counter of port 3
   * - other
     -
     - RAZ/WI
     -
     - reads zero, writes are ignored, OKAY

.. list-table:: ``STATUS`` bits
   :header-rows: 1
   :widths: 8 16 76

   * - Bit
     - Name
     - Set by
   * - 0
     - ``PROTO``
     - a dropped sector (any protocol error)
   * - 1
     - ``CREDIT_OVF``
     - a credit pulse dropped because the port's counter would pass 31
   * - 2
     - ``UNCORR``
     - stepping A1 only: a beat with an uncorrectable error in any bank. Reads zero in A0, where a write to it has no effect.

Writing one to a ``STATUS`` bit clears it, and writing zero leaves it unchanged.

Each counter adds the number of its events in a cycle and saturates at 0xFFFF. ``CORR_COUNT`` counts beats with status 01 and ``UNCORR_COUNT`` beats with status 10, from all banks. A beat is counted when its bank reads it, which can be before the beat leaves its port. ``PROTO_COUNT`` counts dropped sectors, once per sector even when it has two faults. A write to a counter loads bits 15 to 0 of the write data. A read whose address phase comes 16 ``ctrl_clk`` cycles or more after a sector was sampled at the DFI pins, or after a beat was at its requester pins, includes the events of that sector or beat. ``CREDITR`` returns port R's counter as it was one ``ctrl_clk`` cycle before the read is performed.

``STATUS``, the counters and the credit counters are reset by ``ctrl_rst_n`` only. ``fab_rst_n`` does not change them.

Event timing
~~~~~~~~~~~~

The registers and ``rel_tag`` change at the edges below. Each edge is counted from the edge that samples or loads the cause, which is edge 1, as in the pipeline table of the specification.

.. list-table::
   :header-rows: 1
   :widths: 46 34 20

   * - Cause at edge 1
     - Effect
     - Edge
   * - credit pulse sampled on ``reqR_credit``
     - port R's counter increments
     - 2
   * - credit pulse sampled with port R's counter at 31, and no credit taken for a beat in that cycle
     - ``STATUS.CREDIT_OVF`` set
     - 5
   * - sector sampled on the wrong pseudo-channel, or with its slot at or above SLOTS
     - ``PROTO_COUNT`` and ``STATUS.PROTO``
     - 5
   * - duplicate sector sampled
     - ``PROTO_COUNT`` and ``STATUS.PROTO``
     - 7
   * - last sector of a line sampled, the line read at once, and an error in beat b
     - ``CORR_COUNT`` or ``UNCORR_COUNT``
     - 11 + b
   * - as above, with an uncorrectable error in beat b, stepping A1
     - ``STATUS.UNCORR`` set
     - 10 + b
   * - beat 3 of a line loaded into the port output register
     - ``rel_valid`` with the line's tag, at the earliest
     - 6

A register access is performed on the ctrl side some cycles after its address phase, so a read sees these values through the crossing and not at a fixed edge.


Register slave
--------------

A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high at a ``fab_clk`` edge. IDLE and BUSY are not transfers and get OKAY without wait states. SEQ is treated like NONSEQ. The write data is taken from the data phase, and bits 31 to 16 of ``ahb_hwdata`` are not used, because no writable register holds more than 16 bits.

An access to the map crosses to ``ctrl_clk`` and back, and the slave holds ``ahb_hreadyout`` low meanwhile. The number of wait states depends on the phase between the clocks and is not fixed. A transfer completes at most 16 ``fab_clk`` cycles after its address phase while the ctrl domain stays out of reset, including the wait for the previous handshake to finish.

A transfer with ``ahb_hsize`` other than 3'b010 or with ``ahb_haddr[1:0]`` not zero gets an ERROR response and has no effect. ERROR uses the two-cycle AHB response. Read data is valid only with the OKAY response of a read. ``ahb_hrdata`` has no reset, so it is unknown until the first read completes, and it is undefined after a write or an ERROR response.

Register access around resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The edges A1, A5, E1, E5 and F1 are those of Falun-RRI specification, section Resets. The fab side learns of a ctrl reset through a ready flag, which is low from A5 until E5 and passes a two-flop synchronizer on ``fab_clk``. The fab side therefore sees the flag change at the second or third ``fab_clk`` edge after A5 or E5.

While ``fab_clk`` is stopped, the synchronizer keeps the flag's value from before the stop, and the fab side reads that value at the first two edges after the restart. If A5 falls while the clock is stopped, an address phase at those two edges can therefore complete normally where the rows below give ERROR. One at the first edge can also end with ERROR after its access was performed, when E5 follows that edge within two ``fab_clk`` cycles. From the third edge after a restart the rows below hold.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Access
     - Outcome
   * - address phase while ``fab_rst_n`` is asserted
     - not a transfer. ``ahb_hreadyout`` is high and ``ahb_hresp`` OKAY.
   * - address phase at F1, the first edge after ``fab_rst_n``
     - completed normally if F1 is the fourth ``fab_clk`` edge after E5 or later. Before that, the rows for E5 below apply.
   * - address phase after A5 and before the third ``fab_clk`` edge after E5
     - ERROR, no effect
   * - address phase at the third ``fab_clk`` edge after E5
     - ERROR with no effect, or completed normally. Which one is free.
   * - address phase at the fourth ``fab_clk`` edge after E5 or later
     - completed normally
   * - ``ctrl_rst_n`` asserted during a transfer whose address phase came before A5
     - the ctrl side takes no access from A5 on. The transfer ends with OKAY when the fab side sees the acknowledge before it sees the ready flag low, and with ERROR otherwise, also when it sees both in one cycle. An OKAY read returns the value read before the reset. A write that the ctrl side performed before A5 takes effect and is then cleared by the reset.
   * - ``fab_rst_n`` asserted during a transfer
     - the transfer gets no response, because the master is reset with the bus. A write takes effect in full or not at all.
   * - first transfer after any of the above
     - completes normally, with no leftover request or acknowledge from the interrupted transfer


Meeting requests
----------------

Where two requests meet on one address or resource, the outcome is fixed as below, or the order is stated to be free.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - both pseudo-channels write one slot in one cycle
     - both sectors are kept, since they differ by construction. If they complete the line it becomes ready.
   * - sectors of one slot on one pseudo-channel in consecutive cycles
     - both are kept when their sector indices differ. A repeated index is a duplicate.
   * - duplicate sector (its arrival bit is already set)
     - dropped without a write, and the data of the first copy stays. ``PROTO_COUNT`` counts it and ``STATUS.PROTO`` is set.
   * - sector index on the wrong pseudo-channel
     - dropped at capture, counted once in ``PROTO_COUNT``, ``STATUS.PROTO`` set
   * - slot at or above SLOTS
     - dropped at capture, counted once even when the pseudo-channel is also wrong, ``STATUS.PROTO`` set
   * - sector for a slot that was read but not yet released
     - dropped as a duplicate, also in the cycle in which the release clears the mask. The scheduler does not issue one there, because the tag reaches ``rel_tag`` later.
   * - sector for a released tag that the scheduler has not issued again
     - taken into the slot's next line and neither detected nor counted, because duplicates are detected only until the slot's release, which clears its arrival mask. When the tag is issued again, that line's own copy of the sector is dropped as a duplicate, and the line is delivered with the stray sector's data. With edge 1 the edge that samples the sector at the DFI pins, the sector is dropped when ``rel_valid`` with its tag rises at edge 6 or later and no release of another bank waited in the merge, and it is taken into the next line when ``rel_valid`` rises at edge 5 or earlier. A release that waited in the merge clears the mask up to three edges earlier than ``rel_valid`` shows, so with such a wait either outcome can follow at edges 6 to 8. The PHY and the scheduler must therefore never deliver a sector for a released tag.
   * - two lines complete in one bank in one cycle
     - both are delivered. Lines of different requesters are read in rotating order, starting with the requester after the one read last (requester 0 first after reset). Lines of one requester leave in turn, in an order that is free.
   * - two ports want lines from one bank
     - no conflict. Each port reads only its own staging line for that bank, and both are served.
   * - lines of one requester from several banks
     - the order between banks is free. Beats of one line stay together and in order, and a tag is not delivered twice before its release.
   * - requester without credits
     - it holds only its own staging lines. The other requesters are not affected.
   * - credit pulse in the cycle of a decrement
     - both take effect and the count is unchanged, in both steppings
   * - credit pulse counted at the edge at which a line could start, stepping A1
     - the start is decided on the count before that edge. With four or more credits the line starts, and the pulse and the start's decrement cancel. With three the line starts one edge later, on the new count of four.
   * - exactly four credits and a staged line, stepping A1
     - the line starts, and the count is zero after its last beat unless credits return meanwhile. The next line waits for four credits again.
   * - credit pulse with the counter at 31
     - the pulse is dropped, the count stays 31 and ``STATUS.CREDIT_OVF`` is set, once also when several ports drop a pulse in one cycle. With a decrement in the same cycle the pulse is kept and the count stays 31.
   * - four banks release in one cycle
     - all four tags are released in four consecutive cycles, in rotating order from the bank after the one released last
   * - write of one to a ``STATUS`` bit in the cycle of its set event
     - the bit stays set, also for bit 2 in stepping A1
   * - uncorrectable beat around a ``ctrl_rst_n`` reset, stepping A1
     - the reset clears ``STATUS.UNCORR`` from A5 and wins over a set at that edge. Lines in flight are lost, so no beat read before the reset sets the flag after it. The first lines accepted at E5 or later set it normally.
   * - uncorrectable beat during a ``fab_rst_n`` reset or in the first cycle after it, stepping A1
     - ``STATUS.UNCORR`` is set, because the fab reset does not reach the ctrl registers, and it reads 1 once the bus is out of reset
   * - counter write in the cycle of an increment
     - the written value is loaded, and that cycle's events are not counted
   * - several counter events in one cycle
     - all are added, up to saturation at 0xFFFF
   * - register read in the cycle of an update
     - the old or the new value is returned, and the order is free
   * - access to an unmapped offset
     - reads zero, a write is ignored, OKAY
   * - write to a read-only register
     - ignored, OKAY


Integration notes
-----------------

- The scheduler allocates requester r's tags only from slots with ``slot[1:0]`` = r, that is ``tag[3:2]`` = r, and only below SLOTS.
- The scheduler reuses a tag only after it has appeared on ``rel_tag``.
- The scheduler, the PHY read path and the requesters are reset with ``ctrl_rst_n``, which is a channel reset. A reset of the block alone loses the lines and credits in flight.
- After a reset each requester returns its initial credits as pulses, from E5 on.
- The credit counter has five bits, so a requester must never hold more than 31 credits outstanding.
- The block is designed for a requester that returns each credit in the cycle after its beat was at the requester pins. A credit is then back in use five cycles after its beat was loaded into the port output register, and one cycle later for each further cycle of round trip. To keep its port at one beat per cycle a requester must therefore keep at least five credits outstanding in stepping A0 and eight in stepping A1, and one more for each further cycle of round trip. In stepping A1 a requester with fewer than four credits in all receives no line.
- A requester must accept a beat in each cycle for which it has given a credit. The port has no other flow control.
- Lines of one requester can arrive from the banks in any order. The requester therefore matches beats to requests by tag.
- HRESETn must deassert in step with ``fab_clk``. The slave has no HPROT, HBURST or HMASTLOCK inputs.
- The chip grid must connect to the block's M9 power straps at the via pitch given in Falun-RRI specification, section Layers, power grid and IR drop.
