Falun-RRI design review
=======================

The architecture plan was reviewed before design work, with only the requirements and the plan at hand. Each finding below is a fault shown by working a concrete case through the plan, and the plan was changed as listed. A second review, of the plan after those changes, found two more cases, which changed the staging and the slot release (Falun-RRI specification, section Differences from the architecture plan).

In the last column, "bench run test=NAME" is a run of the testbench with ``+test=NAME``, and the protocol models are run by ``make model``. The other entries are runs of the flow and of sign-off. Their results are kept in the run records.

+-------+----------+----------------------------------------------+----------------------------------------------+--------------------------------+
| Id    | Severity | Failing case                                 | Fix, or reason for none                      | Covered by                     |
+=======+==========+==============================================+==============================================+================================+
| First review                                                                                                                                    |
+-------+----------+----------------------------------------------+----------------------------------------------+--------------------------------+
| R1    | high     | Two lines of requester 0 in bank 0 complete  | A ready bit per slot, which any number of    | bench run test=directed,       |
|       |          | in one cycle, one through pseudo-channel 0   | completions can set in one cycle. The read   | protocol models (make model)   |
|       |          | and one through pseudo-channel 1. A queue    | scheduler picks from these bits.             |                                |
|       |          | with one write port keeps only one of them,  |                                              |                                |
|       |          | and the other tag does not return.           |                                              |                                |
+-------+----------+----------------------------------------------+----------------------------------------------+--------------------------------+
| R2    | high     | The line of tag 22 is staged and its slot    | A bank stages at most one line per           | bench run test=directed,       |
|       |          | released, the tag is reused, and the new     | requester, and the staging credit names the  | protocol models (order per     |
|       |          | line is staged in the bank's other staging   | freed line. With sixteen staging lines and   | tag)                           |
|       |          | line. The new line can leave first, and the  | release on the staging credit this is now    |                                |
|       |          | requester pairs the wrong data with its      | structural.                                  |                                |
|       |          | request.                                     |                                              |                                |
+-------+----------+----------------------------------------------+----------------------------------------------+--------------------------------+
| R3    | high     | Requester 0 returns no credits. A bank       | Same rule as R2. A started A0 line that      | bench run test=credit,         |
|       |          | stages two of its lines in turn, both        | waits for a credit holds its port, and A1    | protocol models (deadlock      |
|       |          | staging lines wait on requester 0, and each  | starts a line only with four credits.        | under the A0 and A1 rules)     |
|       |          | bank stops.                                  | Sixteen staging lines later replaced the two |                                |
|       |          |                                              | lines per bank.                              |                                |
+-------+----------+----------------------------------------------+----------------------------------------------+--------------------------------+
| R4    | medium   | Bank 1 holds lines for ports 0 and 2, both   | Port requests and bank acceptances resolved  | bench run test=directed        |
|       |          | idle with credits. Both ports pick bank 1 in | in one cycle, with rotating priority on both |                                |
|       |          | one cycle, and a line is sent twice or lost. | sides. With sixteen staging lines the        |                                |
|       |          |                                              | conflict no longer exists, because each port |                                |
|       |          |                                              | reads only its own lines.                    |                                |
+-------+----------+----------------------------------------------+----------------------------------------------+--------------------------------+
| R5    | medium   | The platform's Verilog model of              | The project's own 1R1W model with the        | all bench runs, which use the  |
|       |          | fakeregfile_64x64 has one address, ORs new   | Liberty pin names. A write replaces the row, | model, and the bench runs on   |
|       |          | data into the old word, drives X when        | wmask is tied to ones, a write is read back  | the netlists                   |
|       |          | disabled, and its ports differ from the LEF  | from the next edge, and a read and a write   |                                |
|       |          | and Liberty views.                           | of one row at one edge is an error.          |                                |
+-------+----------+----------------------------------------------+----------------------------------------------+--------------------------------+
| R6    | high     | Requester 0 holds 16 credits when ctrl_rst_n | ctrl_rst_n is a channel reset of the         | bench runs test=reset_ctrl and |
|       |          | is asserted alone. Its counter returns to    | scheduler, the PHY read path and the         | test=reset_both                |
|       |          | zero and no new credits come, and sectors    | requesters. The specification states the     |                                |
|       |          | that straddle the reset leave a mask of 1100 | first edge (E5) at which sectors and credits |                                |
|       |          | that is never released.                      | are accepted.                                |                                |
+-------+----------+----------------------------------------------+----------------------------------------------+--------------------------------+
| R7    | high     | HRESETn deasserts in step with fab_clk and   | The slave takes fab_rst_n directly and only  | bench runs test=reset_ctrl,    |
|       |          | the master writes at once, but a             | the ctrl copy is synchronized. The held      | test=reset_fab and             |
|       |          | synchronizer in the slave keeps it in reset  | registers have no reset. A transfer that     | test=reset_both                |
|       |          | two more edges and the write is lost with    | overlaps a ctrl reset ends with ERROR, and   |                                |
|       |          | OKAY. Separately, a ctrl reset clears the    | the ctrl side waits to see the request low   |                                |
|       |          | held read data just before the fab side      | after its reset.                             |                                |
|       |          | samples it, and OKAY returns zero.           |                                              |                                |
+-------+----------+----------------------------------------------+----------------------------------------------+--------------------------------+
| R8    | medium   | A1 change a built from spare gates 20 um     | A0 keeps at least 150 ps of setup slack at   | slow-corner timing of the      |
|       |          | away adds 55 to 145 ps to the one-cycle      | the slow corner on the loop. The cluster     | credit loop in A0 and A1,      |
|       |          | credit loop, more than the 60 ps reserved.   | holds an AO22x1 and an INV in place of MUX2. | spare cell record              |
|       |          | ASAP7 has no MUX2 cell for the cluster.      |                                              |                                |
+-------+----------+----------------------------------------------+----------------------------------------------+--------------------------------+
| R9    | medium   | Only status bits 0 and 1 use write data, so  | The counters load the written value, so      | A1 equivalence proof against   |
|       |          | synthesis removes write data bit 2 from the  | write data bits 0 to 15 reach the ctrl       | the patched RTL, bench run     |
|       |          | crossing, and change b would need a new flop | domain. The A1 bit is status bit 2, whose    | test=regs on A1                |
|       |          | and a new crossing.                          | write strobe and read bit exist in A0.       |                                |
+-------+----------+----------------------------------------------+----------------------------------------------+--------------------------------+
| R10   | high     | Repack staging (8,256 flops) and port        | The repack core is sized from its counted    | first synthesis count, placed  |
|       |          | registers (1,072) need about 4,700 um2,      | cell area at 50%.                            | utilization check              |
|       |          | which is 63% of a 150 x 50 um core against   |                                              |                                |
|       |          | the 50% start.                               |                                              |                                |
+-------+----------+----------------------------------------------+----------------------------------------------+--------------------------------+
| R11   | high     | The repack partition abuts the north edge,   | A top strip about 5 um tall along the north  | placed floorplan check (port   |
|       |          | so the top has no rows for its 1,076         | edge holds the port buffers.                 | buffers, pin sides)            |
|       |          | requester port buffers, and M7 over the      |                                              |                                |
|       |          | partition cannot carry two runs per port.    |                                              |                                |
+-------+----------+----------------------------------------------+----------------------------------------------+--------------------------------+
| R12   | high     | The macro view charges 1.345 pJ per          | Column clocks gated by their enables (four   | power and IR checks, SRAM      |
|       |          | transition on rclk and wclk. Free-running    | gates per bank). Each SRAM is taken at no    | power table of the             |
|       |          | clocks give 5.5 mW per SRAM and 220 mW for   | less than 1.2 mW, its Liberty power with a   | specification                  |
|       |          | 40, far over the drop share, and adding 1.2  | top-up where that is lower. The top's IR run |                                |
|       |          | mW to the Liberty power counts each SRAM     | is fed at point sources on its M9 straps.    |                                |
|       |          | twice.                                       |                                              |                                |
+-------+----------+----------------------------------------------+----------------------------------------------+--------------------------------+
| R13   | medium   | The bank's function needs about 1,500 flops  | The bank outline follows its counted cell    | first synthesis count, placed  |
|       |          | and 8,000 to 12,000 cells, not 20,000, so a  | area at 52%, without padding.                | utilization check              |
|       |          | 60 x 150 um bank would start at 20 to 37%    |                                              |                                |
|       |          | utilization.                                 |                                              |                                |
+-------+----------+----------------------------------------------+----------------------------------------------+--------------------------------+
| R14   | medium   | Staging flops that capture straight from the | A repack input register takes the beats      | bench run test=latency (idle   |
|       |          | repack ports become 8,256 port registers,    | first, so staging is internal and can be     | latency figure), port skew     |
|       |          | which must meet the port skew limit that     | gated. The first beat moves to edge 11,      | check of the repack partition  |
|       |          | gated branches do not reach.                 | within 13.                                   |                                |
+-------+----------+----------------------------------------------+----------------------------------------------+--------------------------------+
| Second review                                                                                                                                   |
+-------+----------+----------------------------------------------+----------------------------------------------+--------------------------------+
| S1    | high     | Two requesters without credits each stage    | Sixteen staging lines, one per bank and      | bench run test=credit,         |
|       |          | one line in every bank. That fills both      | requester.                                   | protocol models (deadlock)     |
|       |          | staging lines of each bank, and the other    |                                              |                                |
|       |          | two requesters stop.                         |                                              |                                |
+-------+----------+----------------------------------------------+----------------------------------------------+--------------------------------+
| S2    | high     | A tag is released after the fourth SRAM read | Release on the staging credit, after the     | bench run test=directed,       |
|       |          | while its line still waits for credits. The  | line's fourth beat has left the port. The    | protocol models (order per     |
|       |          | scheduler reuses the tag, and two lines of   | arrival mask is cleared at release.          | tag)                           |
|       |          | one tag are in flight at once.               |                                              |                                |
+-------+----------+----------------------------------------------+----------------------------------------------+--------------------------------+

