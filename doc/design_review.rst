Falun-RRI design review
=======================

The architecture plan was reviewed before design work, with only the requirements and the plan at hand. Each finding below is a fault shown by working a concrete case through the plan, and the plan was changed as listed. A second review, of the plan after those changes, found two more cases, which changed the staging and the slot release (Falun-RRI specification, section Differences from the architecture plan). The closure of the routed levels added four findings that changed the clock plan, the scan chains and the outlines (Falun-RRI specification, sections Clock tree, Modes and scan, Outline and regions and Timing margins). Release 1.1 added three more, C5 to C7, which changed the top's level balance, the interface manual's credit rule and the timing views' constraints files (sections Clock tree and Credits and throughput). Stepping B0 added B1 to B3, which changed clocks and scan order in B0 alone (section Stepping B0). The derivative W added W1 to W24: W1 to W4 from a read of W's job plan, W5 to W20 from two reviews of the plan for W given only the requirements and the specification, and W21 to W24 from W's first layouts (section Derivative W). The power revision W1 added P1 to P16, in a table of their own below.

In the last column, "bench run test=NAME" is a run of the testbench with ``+test=NAME`` on the RTL, run 001 is the first synthesis count and run 002 the first placement of every level, runs 005 and 006 are the release run of release 1.0, run 008 that of release 1.1 run 010 the first sign-off of stepping B0 and run 017 the layouts and record run of the derivative W, and a model run is one of the protocol models' runs by ``make model``, listed in Falun-RRI specification, section Protocol models. A run that checks an architecture plan's rule passes when it finds the fault. Each entry states whether it passes or has not yet run. Figures from placed runs use ideal clocks and rest on the SRAM's typical-only view, so they are estimates.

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
| Derivative W                                                                                                                                            |
+-------+----------+----------------------------------------------+----------------------------------------------+----------------------------------------+
| W1    | high     | A repack partition across the full 175.68 um | The bank keeps A0's outline. The repack      | W's floorplans, which stopped on a     |
|       |          | at 50% of its counted area needs 361 rows,   | partition's width and rows are chosen        | repack die of 175.68 um (17,503.0 um2) |
|       |          | 175.68 x 99.63 = 17,503 um2, over the goal   | together in whole sites and rows: 3,210      | and on a core holding the counted area |
|       |          | of 17,490, because a wide shape's margin     | sites and 361 rows, 175.5 x 99.63 um,        | at 51.01% (run 017); the die-area      |
|       |          | ring is about 590 um2 against 581. The bank  | 17,485.1 um2 at 49.98%. W's floorplan stops  | goals in W's sign-off runs (run 017):  |
|       |          | is at 5,484.3 against 5,485, so one more     | when a die exceeds its goal or a partition's | pass.                                  |
|       |          | site column fails it too.                    | counted area its start utilization (Falun-   |                                        |
|       |          |                                              | RRI specification, section Derivative W,     |                                        |
|       |          |                                              | Outline).                                    |                                        |
+-------+----------+----------------------------------------------+----------------------------------------------+----------------------------------------+
| W2    | medium   | B0's levels' means spread 11.9 ps at SS and  | W's level balance reads the means at SS and  | W's route and final stages: 10.5, 14.0 |
|       |          | 20.5 ps at FF. A W top left 15 ps before the | FF on the router's extraction and sizes a    | and 15.8 ps at SS, TT and FF on the    |
|       |          | repack partition at SS, inside the balance's | level's driver for the least of the larger   | router's extraction; W's target check  |
|       |          | window, reads about 41 ps at FF.             | distance at the two corners; a route or      | on sign-off's extraction (run 017):    |
|       |          |                                              | final stage that leaves more than 24 ps at   | 15.3, 18.2 and 20.0 ps, pass.          |
|       |          |                                              | SS, TT or FF stops. The specification's      |                                        |
|       |          |                                              | claim that the spread scales down at TT and  |                                        |
|       |          |                                              | FF is corrected.                             |                                        |
+-------+----------+----------------------------------------------+----------------------------------------------+----------------------------------------+
| W3    | medium   | In a mirrored bank M3 and M5 pins cannot     | W's banks stand in R0 on the 0.144 um grid   | The bank's global routing: overflow 1  |
|       |          | both sit on the top's tracks, so the 599     | with a stack on each side of the logic       | against B0's 68, and no route          |
|       |          | spine pins go on M5 alone, 76% of the 790    | column. Between the stacks the pins use      | violation (run 017); the outline       |
|       |          | tracks of the 37.9 um edge, most in front of | every other M3 and M5 track (439 pins), and  | check, M3 pins between the stacks; the |
|       |          | the macro stacks.                            | in front of each stack 80 pins use M5 off    | pin-order check on W's layouts: pass.  |
|       |          |                                              | its straps (section Derivative W, Bank       |                                        |
|       |          |                                              | floorplan and Pins).                         |                                        |
+-------+----------+----------------------------------------------+----------------------------------------------+----------------------------------------+
| W4    | medium   | An outline of 180 um within 0.5 um lets the  | The outline is exactly 180.000 um and never  | W's outline check reads 180.000 um     |
|       |          | site rounding give 180.036 um, which         | wider. The core takes 3,253 sites from 2.16  | from the final layout and fails on a   |
|       |          | overlaps the neighbouring channel at a 180   | um, and the rounding goes into the 2.178 um  | top of another width (110.160 um, run  |
|       |          | um pitch.                                    | east margin.                                 | 017): pass.                            |
+-------+----------+----------------------------------------------+----------------------------------------------+----------------------------------------+
| W5    | high     | The plan's bank pitch of 43.632 um is 8 x    | The banks stand 43.2 um apart, a multiple of | The top's detailed routing: no         |
|       |          | 5.4 + 0.432, so the four banks meet the      | 0.144 and 5.4 um, from x = 6.48 um, where    | violation (run 017).                   |
|       |          | top's 5.4 um straps at four offsets, and one | the top's M5 straps fall on the bank's own,  |                                        |
|       |          | bank pin order cannot keep off them in every | which the bank's pins keep off.              |                                        |
|       |          | bank; only about 174 of 789 M5 tracks stay   |                                              |                                        |
|       |          | straight in all four.                        |                                              |                                        |
+-------+----------+----------------------------------------------+----------------------------------------------+----------------------------------------+
| W6    | medium   | The plan counted no M4 tracks as taken in    | The track table counts the vias and states   | The top's global routing: overflow 71  |
|       |          | the south strip, but the vias from the 113   | the share; global routing of the top judges  | before repair and 64 after it (run     |
|       |          | rails to the straps block 113 to 226 of the  | the strip's height.                          | 017).                                  |
|       |          | 630 M4 tracks, so the 598 trunks take 65 to  |                                              |                                        |
|       |          | 73% of the free tracks, not 57%.             |                                              |                                        |
+-------+----------+----------------------------------------------+----------------------------------------------+----------------------------------------+
| W7    | medium   | The plan's repack outline of 3,192 sites and | W takes 3,210 sites and 361 rows at x =      | W's floorplan log; the top's spare     |
|       |          | 363 rows is neither the widest nor the       | 2.304 um. The 0.144 and 0.018 um of core     | reach in W's target check (run 017):   |
|       |          | shortest: 3,210 sites and 361 rows give      | beside it lie inside its halo and hold no    | 14.3 um in the repack partition and    |
|       |          | 175.5 x 99.63 um, 17,485.1 um2, within the   | rows.                                        | 17.3 um in the top, pass.              |
|       |          | goal and 0.54 um shorter.                    |                                              |                                        |
+-------+----------+----------------------------------------------+----------------------------------------------+----------------------------------------+
| W8    | low      | The region heights did not add up to the     | Each partition's y is given, the repack      | W's floorplan log (run 017).           |
|       |          | stated top height, and the repack            | partition's rounded up to 182.544 um, and    |                                        |
|       |          | partition's y of 182.52 um is off the 0.048  | the top is 289.98 um tall.                   |                                        |
|       |          | um M4 grid.                                  |                                              |                                        |
+-------+----------+----------------------------------------------+----------------------------------------------+----------------------------------------+
| W9    | medium   | The bank's logic column of 12.48 um holds    | The halo beside each stack is 3.132 um, so   | W's bank floorplan log (run 017).      |
|       |          | the counted area at 52.7%, above the start   | the column is 12.71 um and holds the counted |                                        |
|       |          | of 52%.                                      | area at 51.8%; the bank's floorplan stops    |                                        |
|       |          |                                              | above the start.                             |                                        |
+-------+----------+----------------------------------------------+----------------------------------------------+----------------------------------------+
| W10   | medium   | The core strips beside the repack partition, | The repack partition moves to x = 2.304 um,  | The top's spare reach in W's target    |
|       |          | 0.576 and 0.558 um wide, hold no spare       | so the strips are 0.144 and 0.018 um wide,   | check (run 017): 14.3 um in the repack |
|       |          | cluster and no balance driver, so a cell     | inside its halo, with no rows. Its clock pin | partition and 17.3 um in the top,      |
|       |          | placed there can stand 55 um from a cluster. | is in the middle of its south edge.          | pass.                                  |
+-------+----------+----------------------------------------------+----------------------------------------------+----------------------------------------+
| W11   | low      | The repack partition's counted area had no   | The figure is B0's synthesis (8,444.3 um2);  | W's repack floorplan log (run 017).    |
|       |          | source, and 50% holds only up to 8,446.9     | the floorplan stops when the counted area    |                                        |
|       |          | um2.                                         | exceeds the start utilization.               |                                        |
+-------+----------+----------------------------------------------+----------------------------------------------+----------------------------------------+
| W12   | low      | The farthest bank pin is up to about 135 um  | The figure is corrected; the budget for up   | The top's sign-off run (run 017):      |
|       |          | of wire from a launch register, not 90 um.   | to 300 um of wire still holds.               | setup +57.6 ps at SS, pass.            |
+-------+----------+----------------------------------------------+----------------------------------------------+----------------------------------------+
| W13   | high     | A level 7 ps before the repack partition at  | The balance moves a level that is early at   | As W2.                                 |
|       |          | SS and 32.9 ps at FF averages under the      | either corner, for the least of its larger   |                                        |
|       |          | window and would not be moved, and a stop at | distance, and the stop is at 24 ps (W2).     |                                        |
|       |          | 25 ps on the router's extraction allows 30.2 |                                              |                                        |
|       |          | ps at sign-off.                              |                                              |                                        |
+-------+----------+----------------------------------------------+----------------------------------------------+----------------------------------------+
| W14   | medium   | With the top's tree branching early, a beat  | Flat timing at FF checks these paths, and    | W's flat timing at SS, TT and FF in    |
|       |          | that crosses the 5.4 um channel shares       | the top's hold repair puts delay cells in    | both modes (run 017): setup +51 ps and |
|       |          | almost no clock path, and the 5% derates     | the channel where they need them.            | hold +9 ps at worst, pass.             |
|       |          | take about 19 ps at FF off its hold.         |                                              |                                        |
+-------+----------+----------------------------------------------+----------------------------------------------+----------------------------------------+
| W15   | medium   | The port-leaf step acts at 15 ps on the      | W's repack partition uses 10 ps. A trial of  | W's port-register check at SS (run     |
|       |          | flow's estimate, which shows about half of   | the step on the router's extraction made the | 017): 9.2 ps in the bank and 15.4 ps   |
|       |          | the routed offset.                           | late port registers later still and left     | in the repack partition, pass.         |
|       |          |                                              | -2.4 ps of setup, so it is not used.         |                                        |
+-------+----------+----------------------------------------------+----------------------------------------------+----------------------------------------+
| W16   | low      | The top's branches to the four bank pins     | The balance reads SS and FF (W2).            | As W2.                                 |
|       |          | differ in length, so the banks drift apart   |                                              |                                        |
|       |          | between SS and FF.                           |                                              |                                        |
+-------+----------+----------------------------------------------+----------------------------------------------+----------------------------------------+
| W17   | low      | The plan carried B0's insertion delays over  | The repack partition's clock pin stands in   | W's partition views; the level balance |
|       |          | to W's shapes without measuring them, and    | the middle of its south edge; the insertions | logs (run 017).                        |
|       |          | did not place the repack partition's clock   | are measured on W's routed partitions and    |                                        |
|       |          | pin.                                         | written with their views.                    |                                        |
+-------+----------+----------------------------------------------+----------------------------------------------+----------------------------------------+
| W18   | low      | The bank inputs now run from the south edge  | They are counted in the block's power at the | W's block power at TT in the target    |
|       |          | to the input registers inside each bank,     | workload.                                    | check (run 017): 99.92 mW against 100  |
|       |          | about 169 mm of wire in all, which the       |                                              | mW, pass.                              |
|       |          | plan's power estimate left out.              |                                              |                                        |
+-------+----------+----------------------------------------------+----------------------------------------------+----------------------------------------+
| W19   | low      | VDD and VSS feed points at the same y cannot | The VSS points start at y = 32.45 um, 20 um  | The top's sign-off run, IR drop (run   |
|       |          | both be reached by one horizontal chip layer | from the VDD points; scripts/ir_sources.py   | 017): 0.88% on VDD and 1.23% on VSS,   |
|       |          | above M9.                                    | writes them from the top's layout.           | pass.                                  |
+-------+----------+----------------------------------------------+----------------------------------------------+----------------------------------------+
| W20   | low      | A repack clock pin on its west edge leaves   | The pin stands in the middle of the south    | The top's level balance log (run 017). |
|       |          | no room in the 0.576 um strip for the        | edge, over the channel between banks 1 and   |                                        |
|       |          | balance's driver.                            | 2.                                           |                                        |
+-------+----------+----------------------------------------------+----------------------------------------------+----------------------------------------+
| W21   | medium   | With the bank's port buffers moved next to   | The bank's port buffers are placed with the  | The bank's global routing, overflow 1  |
|       |          | its 599 south pins, as in A0, they filled    | logic by the placer.                         | (run 017).                             |
|       |          | the lowest rows of the logic column, and     |                                              |                                        |
|       |          | global routing overflowed there by 549.      |                                              |                                        |
+-------+----------+----------------------------------------------+----------------------------------------------+----------------------------------------+
| W22   | high     | With both edges placed by the pin placer,    | The bank's north pins take a fixed order,    | The top's global routing, overflow 71  |
|       |          | the banks' north pins and the repack         | and the repack partition puts each bank's    | (run 017); W's outline check, each     |
|       |          | partition's south pins stood in different    | pins over that bank's own, read from its     | bank's pins over that bank: pass.      |
|       |          | orders, and 1,080 beats jogged sideways in   | abstract.                                    |                                        |
|       |          | the 5.4 um channel: global overflow 1,067    |                                              |                                        |
|       |          | there.                                       |                                              |                                        |
+-------+----------+----------------------------------------------+----------------------------------------------+----------------------------------------+
| W23   | high     | On the global routes the top's registers     | The top's global routing stage runs the      | The top's global routing stage of run  |
|       |          | stood 38 ps after the repack partition's at  | level balance before its repair.             | 017: the repack partition stood 34 ps  |
|       |          | SS, and the hold repair that followed, on    |                                              | before the top at SS and was moved;    |
|       |          | the requester outputs, overflowed the south  |                                              | 13.4 and 17.8 ps at SS and FF after    |
|       |          | strip by 2,919.                              |                                              | the balance.                           |
+-------+----------+----------------------------------------------+----------------------------------------------+----------------------------------------+
| W24   | high     | Repair on the global routes buffered 3,801   | Each spine wire gets a buffer tree that      | The top's detailed routing: no         |
|       |          | nets, mostly the spine wires into the bank   | repair keeps off: a root buffer that the     | violation; 155 bank pins took a        |
|       |          | pins for sharper edges, with 4,180 buffers   | placer places and a buffer for each pair of  | buffer, and the slowest spine pin      |
|       |          | at the foot of the banks, where the detailed | banks in a band of the strip under them; the | reads 142.9 ps; the top's sign-off     |
|       |          | router left 3,238 violations.                | route stage puts a buffer beside a bank pin  | run, slew at every pin (run 017):      |
|       |          |                                              | whose edge is over 140 ps.                   | pass.                                  |
+-------+----------+----------------------------------------------+----------------------------------------------+----------------------------------------+

Power revision W1
-----------------

The plan for W1 was read once against the project's files before it was written into the specification (P1 to P5), and then reviewed twice, given only the requirements and the specification's section Power revision W1 with W's breakdown (P6 to P16). The reviews worked gated reads in the cycle after an enable falls, scan shift and capture through the new gates, a reset in mid-traffic, the enable paths at SS and hold at FF, and the power figures against the breakdown. Run 019 is W1's run record.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Change to the plan
     - Covered by
   * - P1
     - high
     - The first plan counted about 3,500 flops loading every cycle, but B0 already gates the bank's 2,368 input registers. Only the top's 1,120 capture and launch registers still load every cycle, worth about 0.12 mW, and a 95 mW bar needed 4.92 mW, more than W added over B0.
     - The bar is 97 mW, the breakdown of W comes first, and the distribution and the requester output registers are named as levers.
     - Run 019, breakdown of W and of W1.
   * - P2
     - high
     - W's repack layouts read from -2.4 to +7.6 ps in the flow, so a W1 repack at +3 ps, listed as open, would pass the targets weaker than W.
     - A bar of its own holds the repack partition's setup at SS at W's +9.6 ps, whether or not the 20 ps target is listed.
     - ``make targets STEPPING=w1``.
   * - P3
     - medium
     - A top's share taken from rounded figures (16.29 mW) fails an unchanged top, and the bank and repack bars would never be seen failing.
     - The levels' bars come from W's figures to the microwatt, and each of the four power bars is shown failing alone.
     - ``make targets STEPPING=w1``, each bar failing alone on a copy of W1's figures (run 019).
   * - P4
     - medium
     - Sizing down on the bank's +76.1 ps and the top's +57.6 ps was allowed, while the plan said power is not bought with margin.
     - Slack above the bars may be spent for power, and the run record says where. W1 spends none.
     - Run 019.
   * - P5
     - medium
     - A W1 column and release 1.4 take the README over its 15,000 characters.
     - Room is made first, by merging columns and moving release details into the release history.
     - The README at release 1.4.
   * - P6
     - high
     - A copy gate that opens on every valid beat, or always, leaves the outputs, the read assertion and the equivalence unchanged, yet saves about 0.6 mW instead of 4.1 and lands the block near 100 mW.
     - The lock-step simulation asserts that each copy holds in every cycle without a valid beat for its pair and that the capture registers hold while ``dfi_valid`` is low.
     - Lock-step simulation, its assertions on a gate opened too often.
   * - P7
     - high
     - The repack partition keeps W's layout at +9.6 ps, but the top's new tree moves its clock pin, and the credit window moved 15 ps for one clock buffer, so a top 10 ps earlier at that pin fails the credit inputs flat while the partition's own run still reads +9.6 ps.
     - The top's level balance keeps the partitions' arrivals as in W, and flat timing holds the credit and beat paths at SS and FF.
     - ``make flat-timing STEPPING=w1``, the targets' levels' spread.
   * - P8
     - medium
     - The top had no clock gate. A gated branch arriving late by its gate breaks shift hold from an ungated flop to a copy, and the capture gates' enable slack is not the +281.5 ps of the data path, since a gate's clock pin stands earlier.
     - The tree builder balances through the gates, and the enables are timed at the gates' clock pins at SS, shift hold at FF.
     - W1's sign-off timing in both modes, flat timing in shift mode, scan shift simulation.
   * - P9
     - medium
     - A capture gate that misses the first beat after a reset shows only if a beat comes in that very cycle, a gate driven by the other channel's tag shows only when the channels differ, and a two-valued compare passes an X.
     - The lock-step stimulus puts a beat in the first cycle after resets, uses resets of one cycle, draws the channels' tags independently and compares four-state.
     - Lock-step simulation.
   * - P10
     - medium
     - A gate whose scan enable is tied off in the netlist passes the RTL lock-step and the equivalence, which holds ``scan_en`` low, and the copies would not shift.
     - Scan shift and the reset simulation run on W1's final netlists.
     - ``make scan-sim reset-sim STEPPING=w1``.
   * - P11
     - medium
     - The copy to bank pin path loses the root buffer and the trunk, so the earliest arrival at the bank pins moves earlier, while the bank's hold cells are fixed in its kept layout.
     - Hold at FF from the copies to the banks' input registers is checked flat, and the top's hold repair adds any delay in the bands.
     - Flat timing at FF; W1's top sign-off hold.
   * - P12
     - medium
     - The bands gain 1,180 flops and inverters beside the pair buffers, about 380 um2, which the plan counted as 190 um2 net, and the spare reach and SLVT share of a larger top were not recounted.
     - The plan gives both areas; the targets recount the spare share and reach and the SLVT share on W1's layout.
     - ``make targets STEPPING=w1``.
   * - P13
     - low
     - The top's scan flops grow by 40% on W's scan ports, and no chain length was given.
     - The top's ``ctrl_clk`` chain grows from 1,405 to 1,995 flops, under the repack partition's 2,400; the block keeps 18 chains.
     - Scan shift simulation; the targets' chain lengths.
   * - P14
     - low
     - The repack partition can only equal its bar, and 4 x 17.037 reads 68.148 where the breakdown adds to 68.147.
     - The bars are W's report figures to the microwatt, and the repack partition keeps W's netlist, layout and activity.
     - ``make targets STEPPING=w1``.
   * - P15
     - low
     - The check bits' XOR trees now drive the root buffers and about 90 um of trunk on 64 wires, and their glitches, which zero-delay activity does not show, could cost up to about 0.2 mW.
     - Stated in the specification as unmeasured.
     - Not measured; listed among the README's weaknesses.
   * - P16
     - low
     - The lock-step reference is B0's RTL while W1 claims W's function.
     - The specification states that W's RTL is B0's.
     - Specification, section Power revision W1.

Each of W1's two changes has a row of its own below, with the lines of W's power report that call for it, its estimate and the runs that test it.

.. list-table::
   :header-rows: 1
   :widths: 6 22 24 16 32

   * - Id
     - Change
     - Report lines of W (mW)
     - Estimated and measured gain
     - Covered by
   * - P17
     - launch registers copied for each pair of banks, each copy gated by a beat for its pair
     - ``spine_pair`` buffers 5.954, ``spine_pin`` buffers 0.595, ``u_dfi_encode*.spine_*`` registers 1.147, the banks' input cells about 0.45 each
     - 4.1 estimated; 4.81 measured, the block's 4.92 less the capture registers' 0.11: pair buffers 3.13, pin buffers 0.37, banks 1.32 and the top's clock tree and gates 0.36, against 0.21 more in the root buffers and the rest in the top's balance buffers, inverters and repair
     - Lock-step run and its assertions; W1's sign-off power and ``make targets STEPPING=w1`` (run 019)
   * - P18
     - DFI capture data, tag and sector registers gated by ``dfi_valid``
     - ``u_dfi_capture*.capture_data`` 1.035, root buffers 2.037
     - 0.3 estimated; 0.11 measured on the capture registers
     - Lock-step run and its capture assertions; W1's sign-off power (run 019)
