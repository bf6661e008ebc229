015 Stepping B0: check of the credit sample gates
=================================================

In B0 each credit sample register of the repack partition (``g_port[N].u_port.credit_pulse``) takes its clock through a clock gate whose enable is ``!scan_en``, so that its branch of the tree ends in a gate as the staging registers' branches do and the credit inputs need no hold cells (Falun-RRI specification, section Credit sample gate). Synthesis removes a gate with a constant enable, so a change to the synthesis or to the gate's wrapper could take the gates out again, and no check of the project looked for them. The repack partition's setup at SS would then fall back toward the +9.0 ps of the trial without the gates (run 010).

``scripts/check_sample_gates.py`` now reads the repack partition's final netlist, which is flat with the hierarchy in the instance names, and finds the sample register of every requester port (``reqN_credit``). From each register's ``CLK`` pin it walks back through buffers and inverters, which it takes from the functions in the kit's typical Liberty views, and passes the register only where the walk ends on the ``GCLK`` output of an ``ICG`` cell whose enable does not reduce to a tie cell or a constant through buffers and inverters. It fails on a port without a register, on a netlist without any, and on a statement that it cannot read. ``make targets`` runs it on ``rri_repack/final.v`` of the stepping's build for the steppings in ``GATED_STEPPINGS`` (B0, and the derivative W once it is a stepping), and its failure fails the target.

Runs
----

The check of commit e003682 was run on B0's final netlist of the repack partition in ``build/b0``, which is the record run's (run 013, commit 08396c6): its sha256 (d47005f4...) equals that of the release 1.2 clone. The bad inputs are copies of it, changed as the table says, in a scratch folder. The check reads the netlist and the Liberty views in about 8 s.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Netlist
     - Result
     - Exit
   * - B0's final netlist
     - 4 of 4 gated
     - 0
   * - B0's, with each register's clock on the gate's input net
     - 0 of 4 gated
     - 1
   * - B0's, with every gate's enable on a spare cluster's ``TIELOx1``
     - 0 of 4 gated
     - 1
   * - B0's, with one gate's enable ``1'b1``
     - 3 of 4 gated
     - 1
   * - B0's, with ``credit_pulse`` renamed
     - not measured
     - 1
   * - B0's, with a stray character on line 500
     - not measured
     - 1
   * - A1's final netlist (``build/a1``)
     - 0 of 4 gated, 9 buffers from ``ctrl_clk``
     - 1

The bad input of the second row bypasses the gates as a synthesis without them would. It was made in a scratch folder with::

  python3 - build/b0/rri_repack/final.v ungated.v <<'EOF'
  import re, sys
  text = open(sys.argv[1]).read()
  gates = re.findall(r"u_sample_gate\.u_icg\s+\(\.ENA\([^)]*\),\s*\.GCLK\((\S+?)\),\s*\.SE\([^)]*\),\s*\.CLK\((\S+?)\)\)", text)
  for gated, clock in gates:
      text = re.sub(rf"(credit_pulse\S*\s+\(\.CLK\(){re.escape(gated)}\)", rf"\g<1>{clock})", text)
  open(sys.argv[2], "w").write(text)
  EOF

On it the check read, and exited 1::

  FAIL  rri_repack  sample gate port 0              g_port[0].u_port.credit_pulse$_SDFF_PP0_: clock reaches port ctrl_clk through 7 buffers without a clock gate  (clock from the output of a gate with a live enable)
  FAIL  rri_repack  sample gate port 1              g_port[1].u_port.credit_pulse$_SDFF_PP0_: clock reaches port ctrl_clk through 8 buffers without a clock gate  (clock from the output of a gate with a live enable)
  FAIL  rri_repack  sample gate port 2              g_port[2].u_port.credit_pulse$_DFF_P_: clock reaches port ctrl_clk through 7 buffers without a clock gate  (clock from the output of a gate with a live enable)
  FAIL  rri_repack  sample gate port 3              g_port[3].u_port.credit_pulse$_DFF_P_: clock reaches port ctrl_clk through 8 buffers without a clock gate  (clock from the output of a gate with a live enable)
  credit sample gates: 0 of 4 registers clocked through a gate

On B0's own netlist each port read as below, and the summary ``credit sample gates: 4 of 4 registers clocked through a gate``::

  PASS  rri_repack  sample gate port 0              g_port[0].u_port.credit_pulse$_SDFF_PP0_ through g_port[0].u_port.u_sample_gate.u_icg and 0 buffers

The target
----------

``make targets STEPPING=b0`` with the files of commit e003682 was run once on the working build with ``TARGETS_DIR`` in a scratch folder, and once more with the sign-off runs, bench report and flat timing of the release 1.2 clone; each took under 90 s. Both ran the new check, which passed, and the layout checks, which now read B0's own settings in ``flow/b0`` and passed. Both exited 2: the sign-off runs of the working build belong to other B0 layouts, and those of the release clone hold hashes of GDS files that differ from the working build's, so the figures that rest on them were reported as not measured. The first run also read +12 ps of flat setup from the working build's flat timing, which belongs to other layouts too; the release clone's reads +27 ps. Every other line of the second run equals the release run's excerpt of B0's target checks. ``make targets STEPPING=a0`` did not run the check.

With B0's own settings, the floorplan and outline checks of all three B0 levels printed the same lines as with A0's settings and passed. B0's settings differ from A0's only in the bank's port delay cells and the top's spare row step, which neither check reads.

Not run
-------

The check was not run on a netlist from a synthesis without the gates, which would have taken a B0 rebuild, nor on W, which has no layouts yet. The sign-off command was not run.
