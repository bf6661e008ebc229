Falun-RRI design review
=======================

The architecture plan was reviewed before design work, with only the requirements and the plan at hand. Each finding below is a fault shown by working a concrete case through the plan, and the plan was changed as listed. A second review, of the plan after those changes, found two more cases, which changed the staging and the slot release (Falun-RRI specification, section Differences from the architecture plan). The closure of the routed levels added four findings that changed the clock plan, the scan chains and the outlines (Falun-RRI specification, sections Clock tree, Modes and scan, Outline and regions and Timing margins). Release 1.1 added three more, C5 to C7, which changed the top's level balance, the interface manual's credit rule and the timing views' constraints files (sections Clock tree and Credits and throughput). Stepping B0 added B1 to B3, which changed clocks and scan order in B0 alone (section Stepping B0).

In the last column, "bench run test=NAME" is a run of the testbench with ``+test=NAME`` on the RTL, run 001 is the first synthesis count and run 002 the first placement of every level, runs 005 and 006 are the release run of release 1.0, run 008 that of release 1.1 and run 010 the first sign-off of stepping B0, and a model run is one of the protocol models' runs by ``make model``, listed in Falun-RRI specification, section Protocol models. A run that checks an architecture plan's rule passes when it finds the fault. Each entry states whether it passes or has not yet run. Figures from placed runs use ideal clocks and rest on the SRAM's typical-only view, so they are estimates.

+-------+----------+----------------------------------------------+----------------------------------------------+----------------------------------------+
| Id    | Severity | Failing case                                 | Fix, or reason for none                      | Covered by                             |
+=======+==========+==============================================+==============================================+========================================+
| First review                                                                                                                                            |
+-------+----------+----------------------------------------------+----------------------------------------------+----------------------------------------+
| R1    | high     | Two lines of requester 0 in bank 0 complete  | A ready bit per slot, which any number of    | Bench run test=directed, passes. Bank  |
|       |          | in one cycle, one through pseudo-channel 0   | completions can set in one cycle. The read   | pipeline model runs                    |
|       |          | and one through pseudo-channel 1. A queue    | scheduler picks from these bits.             | bank_pipe_requesters and               |
|       |          | with one write port keeps only one of them,  |                                              | bank_pipe_slots (two lines complete in |
|       |          | and the other tag does not return.           |                                              | one cycle), pass.                      |
+-------+----------+----------------------------------------------+----------------------------------------------+----------------------------------------+
| R2    | high     | The line of tag 22 is staged and its slot    | A bank stages at most one line per           | Bench run test=directed, passes.       |
|       |          | released, the tag is reused, and the new     | requester, and the staging credit names the  | Message model runs messages_a0 and     |
|       |          | line is staged in the bank's other staging   | freed line. With sixteen staging lines and   | messages_a1 (order per tag), pass.     |
|       |          | line. The new line can leave first, and the  | release on the staging credit this is now    |                                        |
|       |          | requester pairs the wrong data with its      | structural.                                  |                                        |
|       |          | request.                                     |                                              |                                        |
+-------+----------+----------------------------------------------+----------------------------------------------+----------------------------------------+
| R3    | high     | Requester 0 returns no credits. A bank       | Same rule as R2. A started A0 line that      | Bench run test=credit, passes. Message |
|       |          | stages two of its lines in turn, both        | waits for a credit holds its port, and A1    | model runs messages_a0 and messages_a1 |
|       |          | staging lines wait on requester 0, and each  | starts a line only with four credits.        | (deadlock and starvation with a        |
|       |          | bank stops.                                  | Sixteen staging lines later replaced the two | requester that stops returning         |
|       |          |                                              | lines per bank.                              | credits), pass.                        |
+-------+----------+----------------------------------------------+----------------------------------------------+----------------------------------------+
| R4    | medium   | Bank 1 holds lines for ports 0 and 2, both   | Port requests and bank acceptances resolved  | Bench run test=directed, passes.       |
|       |          | idle with credits. Both ports pick bank 1 in | in one cycle, with rotating priority on both |                                        |
|       |          | one cycle, and a line is sent twice or lost. | sides. With sixteen staging lines the        |                                        |
|       |          |                                              | conflict no longer exists, because each port |                                        |
|       |          |                                              | reads only its own lines.                    |                                        |
+-------+----------+----------------------------------------------+----------------------------------------------+----------------------------------------+
| R5    | medium   | The platform's Verilog model of              | The project's own 1R1W model with the        | All twelve bench runs on the RTL,      |
|       |          | fakeregfile_64x64 has one address, ORs new   | Liberty pin names. A write replaces the row, | which use the model, pass. Bank        |
|       |          | data into the old word, drives X when        | wmask is tied to ones, a write is read back  | pipeline model runs                    |
|       |          | disabled, and its ports differ from the LEF  | from the next edge, and a read and a write   | bank_pipe_requesters and               |
|       |          | and Liberty views.                           | of one row at one edge is an error.          | bank_pipe_slots (no write meets a read |
|       |          |                                              |                                              | of one row), pass. Bench runs on the   |
|       |          |                                              |                                              | synthesized and final netlists (sign-  |
|       |          |                                              |                                              | off check gatesim), pass at every      |
|       |          |                                              |                                              | level.                                 |
+-------+----------+----------------------------------------------+----------------------------------------------+----------------------------------------+
| R6    | high     | Requester 0 holds 16 credits when ctrl_rst_n | ctrl_rst_n is a channel reset of the         | Bench runs test=reset_ctrl and         |
|       |          | is asserted alone. Its counter returns to    | scheduler, the PHY read path and the         | test=reset_both, pass.                 |
|       |          | zero and no new credits come, and sectors    | requesters. The specification states the     |                                        |
|       |          | that straddle the reset leave a mask of 1100 | first edge (E5) at which sectors and credits |                                        |
|       |          | that is never released.                      | are accepted.                                |                                        |
+-------+----------+----------------------------------------------+----------------------------------------------+----------------------------------------+
| R7    | high     | HRESETn deasserts in step with fab_clk and   | The slave takes fab_rst_n directly and only  | Bench runs test=reset_ctrl,            |
|       |          | the master writes at once, but a             | the ctrl copy is synchronized. The held      | test=reset_fab and test=reset_both,    |
|       |          | synchronizer in the slave keeps it in reset  | registers have no reset. A transfer that     | pass.                                  |
|       |          | two more edges and the write is lost with    | overlaps a ctrl reset ends with ERROR, and   |                                        |
|       |          | OKAY. Separately, a ctrl reset clears the    | the ctrl side waits to see the request low   |                                        |
|       |          | held read data just before the fab side      | after its reset.                             |                                        |
|       |          | samples it, and OKAY returns zero.           |                                              |                                        |
+-------+----------+----------------------------------------------+----------------------------------------------+----------------------------------------+
| R8    | medium   | A1 change a built from spare gates 20 um     | A0 keeps at least 150 ps of setup slack at   | Credit loop of the routed A0 repack    |
|       |          | away adds 55 to 145 ps to the one-cycle      | the slow corner on the loop. The cluster     | partition, 310.6 ps at SS from its     |
|       |          | credit loop, more than the 60 ps reserved.   | holds an AO22x1 and an INV in place of MUX2. | sign-off parasitics (make targets),    |
|       |          | ASAP7 has no MUX2 cell for the cluster.      |                                              | passes. A1 timing and the spare-cell   |
|       |          |                                              |                                              | record of A1, not yet run.             |
+-------+----------+----------------------------------------------+----------------------------------------------+----------------------------------------+
| R9    | medium   | Only status bits 0 and 1 use write data, so  | The counters load the written value, so      | Bench run test=directed on A0, passes. |
|       |          | synthesis removes write data bit 2 from the  | write data bits 0 to 15 reach the ctrl       | A1 equivalence proof against the       |
|       |          | crossing, and change b would need a new flop | domain. The A1 bit is status bit 2, whose    | patched RTL and bench run test=regs on |
|       |          | and a new crossing.                          | write strobe and read bit exist in A0.       | A1, not yet run.                       |
+-------+----------+----------------------------------------------+----------------------------------------------+----------------------------------------+
| R10   | high     | Repack staging (8,256 flops) and port        | The repack core is sized from its counted    | First synthesis count (run 001) and    |
|       |          | registers (1,072) need about 4,700 um2,      | cell area at 50%.                            | placed utilization (run 002), pass.    |
|       |          | which is 63% of a 150 x 50 um core against   |                                              |                                        |
|       |          | the 50% start.                               |                                              |                                        |
+-------+----------+----------------------------------------------+----------------------------------------------+----------------------------------------+
| R11   | high     | The repack partition abuts the north edge,   | A top strip about 5 um tall along the north  | First placement (run 002) and the      |
|       |          | so the top has no rows for its 1,076         | edge holds the port buffers.                 | placed floorplan check of the top      |
|       |          | requester port buffers, and M7 over the      |                                              | (port buffers, pin sides), pass.       |
|       |          | partition cannot carry two runs per port.    |                                              |                                        |
+-------+----------+----------------------------------------------+----------------------------------------------+----------------------------------------+
| R12   | high     | The macro view charges 1.345 pJ per          | Column clocks gated by their enables (four   | Bank sign-off run: power and IR pass,  |
|       |          | transition on rclk and wclk. Free-running    | gates per bank). Each SRAM is taken at no    | each SRAM at 1.37 mW or more at the    |
|       |          | clocks give 5.5 mW per SRAM and 220 mW for   | less than 1.2 mW, its Liberty power with a   | workload, so no top-up is needed. Top  |
|       |          | 40, far over the drop share, and adding 1.2  | top-up where that is lower. The top's IR run | sign-off run fed at M9 points 40 um    |
|       |          | mW to the Liberty power counts each SRAM     | is fed at point sources on its M9 straps.    | apart: IR passes at 0.72%.             |
|       |          | twice.                                       |                                              |                                        |
+-------+----------+----------------------------------------------+----------------------------------------------+----------------------------------------+
| R13   | medium   | The bank's function needs about 1,500 flops  | The bank outline follows its counted cell    | First synthesis count (run 001) and    |
|       |          | and 8,000 to 12,000 cells, not 20,000, so a  | area at 52%, without padding.                | placed utilization (run 002), pass.    |
|       |          | 60 x 150 um bank would start at 20 to 37%    |                                              |                                        |
|       |          | utilization.                                 |                                              |                                        |
+-------+----------+----------------------------------------------+----------------------------------------------+----------------------------------------+
| R14   | medium   | Staging flops that capture straight from the | A repack input register takes the beats      | Bench run test=latency, passes. Port   |
|       |          | repack ports become 8,256 port registers,    | first, so staging is internal and can be     | skew check (clocks) of the repack      |
|       |          | which must meet the port skew limit that     | gated. The first beat moves to edge 11,      | partition's sign-off run, 12.5 ps,     |
|       |          | gated branches do not reach.                 | within 13.                                   | passes.                                |
+-------+----------+----------------------------------------------+----------------------------------------------+----------------------------------------+
| Second review                                                                                                                                           |
+-------+----------+----------------------------------------------+----------------------------------------------+----------------------------------------+
| S1    | high     | Two requesters without credits each stage    | Sixteen staging lines, one per bank and      | Bench run test=credit, passes. Model   |
|       |          | one line in every bank. That fills both      | requester.                                   | run messages_bank_staging finds the    |
|       |          | staging lines of each bank, and the other    |                                              | deadlock with two staging lines per    |
|       |          | two requesters stop.                         |                                              | bank, and messages_a0 and messages_a1  |
|       |          |                                              |                                              | pass with sixteen.                     |
+-------+----------+----------------------------------------------+----------------------------------------------+----------------------------------------+
| S2    | high     | A tag is released after the fourth SRAM read | Release on the staging credit, after the     | Bench run test=directed, passes. Model |
|       |          | while its line still waits for credits. The  | line's fourth beat has left the port. The    | run messages_release_at_read finds the |
|       |          | scheduler reuses the tag, and two lines of   | arrival mask is cleared at release.          | free tag with its line still in the    |
|       |          | one tag are in flight at once.               |                                              | block, and messages_a0 and messages_a1 |
|       |          |                                              |                                              | pass with release on the staging       |
|       |          |                                              |                                              | credit.                                |
+-------+----------+----------------------------------------------+----------------------------------------------+----------------------------------------+
| Closure review                                                                                                                                          |
+-------+----------+----------------------------------------------+----------------------------------------------+----------------------------------------+
| C1    | high     | Flat timing counts every port budget from    | Each partition's tree is bounded to 20 ps,   | make flat-timing in the release run    |
|       |          | one mean over all registers. The repack      | so its port registers stand near its own     | (run 005): setup +26 ps at SS in the   |
|       |          | partition's tree spent skew on its outputs   | mean. The views give each partition's mean   | functional mode, both modes pass at    |
|       |          | and clocked its credit registers 60 to 76 ps | insertion, and the top delays a level that   | SS, TT and FF. The levels' means lie   |
|       |          | before the mean that its staging registers   | is 30 ps or more early by one clock buffer.  | 31.3 ps apart at SS against the 30 ps  |
|       |          | set, and the credit inputs missed by 36.8 ps |                                              | bar of make targets, closed by C5.     |
|       |          | at SS.                                       |                                              |                                        |
+-------+----------+----------------------------------------------+----------------------------------------------+----------------------------------------+
| C2    | medium   | The top's setup figure moved between -14 and | The level balance uses the placement         | Release run (run 005): top setup +42.4 |
|       |          | +34 ps from one layout to the next, because  | estimate, which runs 30 to 40 ps behind      | ps at SS and hold +8.5 ps at FF, pass. |
|       |          | the tree was balanced on an estimate that    | extraction at every level alike. Repair aims | The repack partition's requester paths |
|       |          | was off by up to 33 ps between levels        | at 20 ps of setup at SS and 6 ps of hold at  | stay under the setup margin (+6.4 ps), |
|       |          | against extraction.                          | FF.                                          | which is open.                         |
+-------+----------+----------------------------------------------+----------------------------------------------+----------------------------------------+
| C3    | high     | The repack partition's chains, stitched by   | After the tree the chains are cut again      | Release run (run 005): 2,277 hold      |
|       |          | location, hop between 64 gated clock         | along a snake of clock leaves, the flops of  | cells on scan inputs and 3,573 in all, |
|       |          | branches, and with the derate on both clock  | each leaf net one after another, with their  | against the aim of 2,000. make         |
|       |          | paths nearly every hop misses hold at FF.    | ports, lengths and repair buffers kept.      | scan-sim shifts all 18 chains, passes. |
|       |          | 15,718 hold cells padded scan inputs, about  |                                              |                                        |
|       |          | 18% of the cell area.                        |                                              |                                        |
+-------+----------+----------------------------------------------+----------------------------------------------+----------------------------------------+
| C4    | low      | The outline followed the synthesized area    | The outlines are constants at their freeze   | Die-area goals of every level's        |
|       |          | from run to run, and the specification gave  | sizes, and the specification's outline table | sign-off run, pass.                    |
|       |          | the repack partition as 164.70 um tall where | and its explanation of the top's height were |                                        |
|       |          | the routed layout is 165.24 um.              | corrected.                                   |                                        |
+-------+----------+----------------------------------------------+----------------------------------------------+----------------------------------------+
| C5    | high     | The top corrected its levels in whole        | The balance moved to the top's route stage   | Target checks in the release run of    |
|       |          | buffers of about 40 ps on the placement      | and reads the router's extraction. A level   | 1.1 (run 008): 19.3, 19.9 and 19.1 ps  |
|       |          | estimate, which is 15 ps off between levels. | more than 20 ps before the latest is moved   | at SS, TT and FF in A0 and in A1,      |
|       |          | A deficit of 30.4 ps at bank 1 got one       | 10 ps before it by sizing its clock driver,  | pass.                                  |
|       |          | buffer, and on extraction the levels ended   | in steps of 7 ps or less. The widest spread  |                                        |
|       |          | 31.3 ps apart at SS, over the 30 ps bar.     | left is 25.2 ps (Falun-RRI specification,    |                                        |
|       |          |                                              | section Clock tree).                         |                                        |
+-------+----------+----------------------------------------------+----------------------------------------------+----------------------------------------+
| C6    | medium   | The interface manual said that four credits  | The manual asks for L + 4 credits in A0 and  | make credit-sweep at commit 616e4de:   |
|       |          | outstanding keep a port at one beat per      | L + 7 in A1 for a round trip of L cycles,    | A1 keeps 51.2 GB/s on four credits at  |
|       |          | cycle. With the one-cycle credit round trip  | and the specification and the integration    | one cycle and needs five at four       |
|       |          | that the port budgets allow, a credit is     | note give throughput against credits for 1   | cycles. bench run test=credit on the   |
|       |          | back in use five cycles after its beat was   | and 4 cycles.                                | A1 RTL asserts 51.2 GB/s on four       |
|       |          | loaded.                                      |                                              | credits, passes, also in the A1        |
|       |          |                                              |                                              | sign-off runs of run 008.              |
+-------+----------+----------------------------------------------+----------------------------------------------+----------------------------------------+
| C7    | low      | The three views sessions of a partition      | Each views session writes its own            | Partition views of run 008, one        |
|       |          | wrote one shared constraints file, so make   | constraints file.                            | constraints file a corner, equal to    |
|       |          | -j could read one corner's file while        |                                              | those of release 1.0.                  |
|       |          | another session rewrote it.                  |                                              |                                        |
+-------+----------+----------------------------------------------+----------------------------------------------+----------------------------------------+
| Stepping B0                                                                                                                                             |
+-------+----------+----------------------------------------------+----------------------------------------------+----------------------------------------+
| B1    | medium   | The bank's spine input registers, its read-  | In B0 each group takes its clock through a   | The sign-off command's bench, gate-    |
|       |          | out data registers and the repack            | clock gate that its valid opens, and holds   | level simulation and mutants on B0's   |
|       |          | partition's bank input registers load on     | its value while valid is low, which the      | RTL and netlists, and B0's power at TT |
|       |          | every cycle, while their data is valid on 23 | interface leaves undefined (Falun-RRI        | (run 010).                             |
|       |          | to 46% of cycles. In stepping A1 they took   | specification, section Stepping B0).         |                                        |
|       |          | about 2.0 mW in each bank and 1.7 mW in the  |                                              |                                        |
|       |          | repack partition at the workload, most of it |                                              |                                        |
|       |          | on their clock pins (run 009).               |                                              |                                        |
+-------+----------+----------------------------------------------+----------------------------------------------+----------------------------------------+
| B2    | medium   | The repack partition's tree reaches the      | In B0 each credit sample register takes its  | The sign-off run of B0's repack        |
|       |          | credit sample registers about 36 ps before   | clock through a clock gate that is open in   | partition: setup +20.6 ps at SS on the |
|       |          | the staging registers, whose mean arrival    | both modes, so that its branch ends in a     | credit input of port 1 (run 010). The  |
|       |          | the port budgets count from, at the slow     | gate like the staging lines' branches, and   | bench and mutants on B0's RTL.         |
|       |          | corner and 32 ps after them at the fast one. | no hold cell is left on the credit inputs    |                                        |
|       |          | The credit inputs' zero minimum delay then   | (Falun-RRI specification, section Stepping   |                                        |
|       |          | asked for about 85 ps of hold cells, which   | B0).                                         |                                        |
|       |          | left 6.2 ps of setup at SS in A1.            |                                              |                                        |
+-------+----------+----------------------------------------------+----------------------------------------------+----------------------------------------+
| B3    | medium   | The repack partition's chains walk the clock | In B0 the chains walk the leaves in the      | The repack partition's final layout of |
|       |          | leaves in a snake of bands, so a hop between | order of the clock tree (Falun-RRI           | run 010: 19 hold cells on scan inputs. |
|       |          | leaves often joins two gated branches. The   | specification, section Stepping B0).         | The scan shift through every chain on  |
|       |          | derates on the unshared clock path asked for |                                              | B0's netlists.                         |
|       |          | a hold cell on almost every such hop: 2,277  |                                              |                                        |
|       |          | of 3,573 hold cells in A1.                   |                                              |                                        |
+-------+----------+----------------------------------------------+----------------------------------------------+----------------------------------------+
