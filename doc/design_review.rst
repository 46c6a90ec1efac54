BLANES-LCS design review
========================

The plan was reviewed by working concrete cases through it against the
requirements. Each row gives the failing case, its severity, the fix that the
specification now contains and the test or run that covers it. The rows
marked S are later reviews of the plan, made by reading the requirements and
the plan only; S20 to S26 review the plan as changed after R06. Status "open"
means the covering run has not passed; the testbench runs are named by their
``+test`` plusarg. The function rows marked closed pass at commit ecfc916 and
later; the layout rows name the run that closed them (R06; R13, the
closure run from a clean checkout; R17, the release run of 1.0 from a
clean checkout; or R24, the release run of 1.1 from a clean clone with the
locked limits beside it).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A pix reset clears the Gray consumed-window count (5 to 0, three bits
       at once) while the mem side keeps 5 windows issued, so a 4-slot ring
       looks full for ever.
     - serious
     - Any pix domain reset sends the mem side into FLUSH, which clears the
       issued counts, line addresses, deadlines and write pointers and ignores
       the synchronized counts until the restart handshake.
     - ``stops``, ``reset_pix``: the first frame after each is compared with
       the model
     - closed
   * - R2
     - ``mem_rst_n`` pulses with two line bursts outstanding; the fabric still
       returns their beats. ``cfg_rst_n`` between a write and its response
       leaves the CPU waiting.
     - serious
     - ``mem_rst_n`` and ``cfg_rst_n`` are the ARESETn of their interfaces and
       are asserted with the fabric. An assertion flags an R beat whose ID has
       nothing outstanding.
     - ``reset_mem``, ``reset_cfg``, with an access in the first cycle after
       release
     - closed
   * - R3
     - A stop requested one cycle after the vertical blank edge waits a whole
       frame for the next edge, so the stop takes 16.7 ms plus the drain.
     - serious
     - A stop starts anywhere in the blank up to STOP_CUTOFF, else in the next
       blank. Worst case: one frame minus the blank plus twice the drain bound.
     - ``stops``: ``stop_frame_pct`` with requests around the cutoff and one
       cycle after the edge; ``stop_pix_reset_held``: each stop ends within a
       frame with ``pix_rst_n`` held for 1.5 frames from its drain on
     - closed
   * - R4
     - A restart with 1 us of blank left commits at once on a false edge, and
       line 0 starts before its reads return.
     - serious
     - The registered ``disp_vblank`` resets to 1, so the first commit after a
       reset waits for a full rising edge. Lines before it carry coverage 0.
     - ``stops`` with restarts late in the blank
     - closed
   * - R5
     - A stop while the list read has one of two bursts back leaves a shadow
       with entries of two lists. A pix-enabled load of mem-side flops is not a
       qualified crossing.
     - serious
     - The list is one burst, written to the shadow in one cycle. The pix copy
       loads only when the synchronized ``shadow_ready`` is high, and the mem
       copy on the returned toggle.
     - layer-state assertions; ``registers`` (list with SLVERR); the crossing
       check
     - closed
   * - R6
     - A full-width layer with ready high 90% of the time needs about 2,133
       cycles for a 2,000-cycle line, so window 7 is never consumed and the
       ring stalls.
     - serious
     - The pixel count advances only on accepted transfers, the stall
       allowance is bounded and a line start before the line is delivered
       discards the rest and sets LINE_OVERRUN.
     - ``stall`` (whole allowance, then one line over it)
     - closed
   * - R7
     - Choosing the pipe count from the cell count would give five pipes (ten
       SRAMs) or three (the worst line fails).
     - serious
     - ``NUM_PIPES`` is 4. The first synthesis count is compared with the
       estimate and the documents are corrected, never the design.
     - first synthesis count in the README
     - closed
   * - R8
     - ``dout1`` pins have a 27.6 fF limit, and a capture flop in the spine
       needs 31 to 114 fF of met3.
     - serious
     - Rows alternate FS, N, FS, N so the read faces pair in a channel, and
       the capture flops sit in that channel.
     - floorplan check of orientation; electrical check on the routed design.
       The floorplan check passes (farthest capture flop 14.4 um from its
       pin), and in the whole sign-off run of R06 the most loaded ``dout1``
       pin carries 4.5 fF against its 27.6 fF limit at every corner.
     - closed
   * - R9
     - SRAM side pins flush with the core edge are reachable only through the
       die margin, and address pins far from any row break the 0.04 ns slew.
     - serious
     - A 30 to 40 um strip between each SRAM and the core edge, drivers near
       the pins, the pins listed under ``[[timing.macro_pin]]``, and (after
       R06) one copy of the address and enable registers in each SRAM
       wrapper, with the placement repair limiting wires to 500 um.
     - routing check and the electrical check of the whole sign-off run. In
       R06 148 address and enable pins missed the 0.5 ns at ss (up to
       0.65 ns), driven by one register per pipe about 1 mm from both macros.
       In R13 one of the 144 address and enable pins is over the limit (``addr0[2]`` of pipe 2's even SRAM at 0.500047 ns) and one ``din0`` pin at 0.535 ns. After a second repair round (R15) the same two pins remain, at 0.504 and 0.535 ns. Placing the copies at their pins was tried (R12) and dropped,
       because it pushed the pix_clk insertion delay over its target. The
       repair stage now upsizes the drivers left over the limit and puts
       repeaters round the macro where a pin faces away from its driver
       (R16); in the release run R17 the electrical check passes at every
       corner and mode, with no SRAM pin over the limit, and so it does in
       the release run of 1.1, R24.
     - closed (R17, R24)
   * - R10
     - In ``test_mode`` the registered reset copies are scan flops, so shifting
       a 0 through one clears about 500 flops.
     - serious
     - In ``test_mode`` every reset pin follows its port, through a mux after
       all generated terms (in ``lcs_reset_sync``).
     - scan shift simulation of the final netlist. It found the case in the
       reset synchronizers' own flops (chain 12), which now take the port in
       ``test_mode`` too; on the final netlist of R06 all 16 chains pass.
     - closed
   * - R11
     - With one ARID per pipe the fabric may return four bursts of one pipe
       back to back, and RREADY then follows that pipe's drain.
     - serious
     - One ARID for line reads, in-order return following the scheduler's
       interleave and a tag FIFO for the pipe. Bursts are issued against ring
       slots, and a full return FIFO holds the R skid buffer for a few cycles.
     - ``workload``: ``underrun_cycles`` with latency up to 2 us
     - closed
   * - R12
     - RREADY steered by RID leaves 0.2 ns between the port budgets.
     - minor
     - Two-entry skid buffer, RREADY from a flop, every port registered.
     - port setup in the whole signoff run: setup and hold pass in both
       modes at every corner in R06
     - closed
   * - R13
     - A list base of 0x...FC0 makes the list cross a 4 KB page.
     - minor
     - LIST_BASE is aligned to 256 bytes (bits 7:0 read as 0).
     - ``registers``; AXI assertion on every burst
     - closed
   * - R14
     - Z-orders {0, 1, 2, 2} leave pipe 3 on last frame's layer, and Z = 6 is
       not checked.
     - minor
     - The shadow is rebuilt from each list, a pipe named by no valid entry is
       disabled, and Z not below ``NUM_PIPES`` is a range error.
     - ``registers`` (range rules)
     - closed
   * - R15
     - About 11,000 mem-domain flops need about 16 chains of 1,000, not 12.
     - minor
     - Twenty chains, planned per domain from the synthesized flop count so
       that none exceeds 1,000 flops: 13 on ``mem_clk``, 5 on ``pix_clk``,
       one each on ``cfg_clk`` and ``cam_clk`` (the scan ports went from 16
       to 20 after R06, whose chains reached 1,186 flops).
     - floorplan and scan check script, which fails a chain over 1,000 flops
       (it fails R06's database), and the scan shift of the final netlist.
       In R13 the scan shift passes through 20 chains of 125 to 915 flops.
     - closed (R13)
   * - R16
     - From a root gate at the south edge the farthest SRAM clock pin is over
       3 mm of route, so 3.5 ns of insertion delay is at risk.
     - minor
     - The root gate sits at the centroid of its sinks.
     - skew and insertion-delay script on the final layout. In R06 the
       gated tree reaches 3.256 ns from the gate at ss (0.447 ns of skew), and
       every clock passes at every corner and mode.
     - closed
   * - S1
     - A list read that returns SLVERR leaves ``shadow_ready`` low, no commit
       toggle is sent, and the mem side, which started list reads only after a
       toggle, never reads a list again. The frame has no stated start either.
     - serious
     - A frame toggle is sent at every vertical blank edge, with a commit bit.
       Each taken toggle restarts the line addresses and makes a list read
       pending.
     - ``registers`` (SLVERR, then a good list in the next frame)
     - closed
   * - S2
     - ``mem_rst_n`` alone returns the write pointer to 0 while the read
       pointer stays at 5, so the pix side sees 27 stale entries.
     - serious
     - A mem reset starts in FLUSH, which resets the pix domain through the
       restart handshake.
     - ``reset_mem``
     - closed
   * - S3
     - 1,920 transfers, 80 stalls and 8 cycles of latency need 2,008 cycles in
       a 2,000-cycle line.
     - serious
     - The stall allowance is the horizontal blank minus 8 (72 on the full
       raster).
     - ``stall`` uses the whole allowance in every line
     - closed
   * - S4
     - After an odd number of commits a pix reset drops the toggle from 1 to
       0, which the mem side takes as a commit.
     - serious
     - While flushing, the comparison flop copies the synchronized toggle, so
       no frame or commit is taken.
     - ``stops``, ``reset_pix`` with a list change; layer-state assertion
     - closed
   * - S5
     - A pix reset released 30 cycles before the vblank edge: the pix side
       commits while the mem side is still flushing, and the frame has no
       fetches.
     - serious
     - The pix side takes no edge until the handshake ends (``pix_run``), and
       the mem side holds a toggle that arrives in HOLD until RUN.
     - ``reset_min`` (resets around the commit edge)
     - closed
   * - S6
     - Overrun recovery moves the Gray consumed count from 3 to 8, three bits at
       once, so mem_clk may sample 11.
     - serious
     - Remaining windows are discarded one at a time, each after its last
       beat is in the ring, so the count steps by one.
     - ``stall`` (overstall line); FIFO assertions on Gray steps
     - closed
   * - S20
     - The SRAM port-register copies sit about 1.1 mm (up to 2.8 mm around a
       macro) from the logic that feeds them if they are placed at the
       core-edge faces, which is 2.5 to 3.5 ns of wire at ss in the same
       cycle as the address logic, and the 8-cycle pipeline has no spare
       stage.
     - serious
     - The copies are not moved to the pins (R12: the move was tried and
       dropped); they stay next to their logic and the pin nets are
       buffered.
     - setup at ss in the whole sign-off run (func and shift). In R13 setup at ss is +0.260 ns on pix_clk and +0.135 ns at the worst endpoint (an SRAM input, an estimate) in func, +0.290 ns in shift.
     - closed (R13)
   * - S21
     - Synthesis could merge the two equal write-address copies of a pipe
       (same D, clock and reset) back into one register.
     - serious
     - The wrapper stays its own module in synthesis (every module is kept
       as a hierarchy).
     - the placement checks of R12 found 160 port registers, one set in each
       of the eight wrappers (for example ``u_sram_even/write_address[8]``
       and ``u_sram_odd/write_address[8]``), and sign-off's equivalence and
       structure checks pass on the netlist.
     - closed (R13)
   * - S22
     - An SRAM clock pin that arrives later than its port registers costs
       hold at its inputs (the SRAM has only a typical view) and read margin
       at ``dout1``.
     - serious
     - Each SRAM clock pin hangs on a copy of the leaf buffer of the nearest
       register in its own wrapper, at the level of the register leaves; the
       delay chain that made the SRAM later than the latest register is gone.
     - hold at ff in both modes in the whole sign-off run, and the
       clock-tree check. In R13 every SRAM input meets hold at ff in both modes (the one hold miss is a scan input, met in R15), but the clock-tree check fails on pix_clk skew (0.757 ns at ss).
       In R17 hold passes at ff in both modes (worst +0.104 ns) and the
       clock-tree check passes at every corner and mode (pix_clk 0.448 ns of
       skew and 3.235 ns of insertion at ss). In R24 hold passes at ff in
       both modes (worst +0.083 ns, a synchronizer, not an SRAM input) and
       the clock-tree check passes at every corner and mode with 0.2 ns or
       more of margin (pix_clk 0.388 ns of skew and 3.213 ns of insertion at
       ss). In R33, the layout of the repaired RTL, hold passes at ff
       (+0.031 ns, a scan path) and the clock-tree check fails on mem_clk
       at ss (0.676 ns of skew, 3.588 ns of insertion, at return FIFO entry
       gates, not at SRAM pins). In R34, the same layout with the repair
       stage's late balancing buffers taken out, hold passes at ff
       (+0.042 ns, a scan path) and the clock-tree check passes at every
       corner and mode (mem_clk 0.488 ns of skew and 3.399 ns of insertion
       at ss). In R42, of 1.3's commit, hold passes at ff in both modes
       (+0.086 ns, a scan path) and the clock-tree check passes at every
       corner and mode (mem_clk 0.464 ns of skew and 3.481 ns of insertion
       at ss).
     - closed (R17, R24, R34, R42)
   * - S23
     - A port's pins lie on several faces of the macro, so one register
       cluster cannot sit in front of all of them.
     - minor
     - The copies stay with their logic (R12), and each pin net is buffered
       by the placement repair's 500 um limit.
     - the electrical check at ss on every SRAM pin. In R13 one address pin (0.500047 ns) and one write-data pin (0.535 ns) are over 0.5 ns at ss.
       In R17 no SRAM pin is over the limit at any corner (electrical PASS);
       the repair stage placed three repeaters round one macro for a
       ``din0`` pin on the face away from its driver. In R22 (the repair
       stage of a283ff2 on R20's route) five rounds left ``din0[26]`` of
       pipe 3's even SRAM at 0.630 ns behind a buffer of ``repair_design``;
       from 3cf4efd such a pin gets the repeaters round the macro first,
       which cleared it in two more rounds of R22. In R24, the release run
       of 1.1 with that pass, five SRAM pins of two macros got them in
       rounds 1 to 3, and electrical passes at every corner and mode.
     - closed (R17, R24)
   * - S24
     - The reset and scan behaviour of the new registers is not stated: an
       active-low chip select reset to 0 would select the macro in reset, and
       in shift the scan data drives SRAM accesses.
     - minor
     - The copies hold active-high enables that reset to 0, so ``csb0`` and
       ``csb1`` are 1 in reset. In shift the macros may be read and written
       at random addresses; their contents are not part of the test, and the
       read data is captured only in function.
     - four-state run (every control output known after each reset alone)
       and the scan shift simulation of the final netlist. Both pass on R13's netlist. The four-state run now also samples the
       chip selects of all eight SRAMs at every pix_clk edge and requires
       them deselected while the pix domain is held in reset: on R15's final
       netlist 128 edges in reset, no miss, and the run fails when the bench
       holds one write select low (``--corrupt-select``). The scan shift
       run now also traces each macro's selects and write enable to their
       flops and ties and checks them in every shift cycle, as the plan's
       scan section states them (on R17's netlist; it fails with
       ``--corrupt-select``).
     - closed (R15)
   * - S25
     - The floorplan document still gave the 16-chain plan.
     - minor
     - The scan table gives the 20 chains with their measured lengths.
     - floorplan and scan check script (chain count from the ports, 1,000
       flop limit).
     - closed
   * - S26
     - No check measures the slew at every clock-tree pin at every corner.
     - minor
     - The tree stage splits leaf and branch nets for slew, and the repair
       stage splits clock nets that are over the limit after routing.
     - the electrical check of the whole sign-off run covers every pin,
       clock-tree pins included, at ss and ff in both modes. In R13 no clock-tree pin is over the limit at any corner.
     - closed (R13)
