Grouper-RFI design review
=========================

The plan was reviewed twice before design work, by reading and small
calculations only, each case worked step by step through the plan. The first
round gave R1 to R16, the second R17 to R19. A third round, on the plan for
release 1.1, gave R20 to R23, and a fourth, on the plan for release 1.2,
R24 to R29. R30 and R31 were found while release 1.2 was built. A fifth
round, on the plan for release 1.3, a metal-only revision of the top, gave
R32 to R41. It worked the changed registers' cones and their nets' layers
through release 1.2's synthesized netlist and routed DEF. Every fix is in the
specification (Grouper-RFI specification and Grouper-RFI interface). The last
column names the testbench run, sign-off check or project script that covers
the case, and its state. The checks of R32 to R41 run on the revision's
build, and every one passed in the sign-off of release 1.3 (runs/release_1_3.rst,
runs/metal_eco.rst, runs/eco_bench.rst and runs/eco_spare_check.rst). A
sixth round, on the plan for release 1.4, a 150 MHz grade from a second
metal revision of the top, gave R42 to R46. It worked release 1.3's
sign-off reports and its routed top's clock nets. Their checks run on the
second revision's build at both grades (runs/release_1_4.rst,
runs/metal_eco2.rst, runs/grade_150_released.rst and runs/eco2_bench.rst).
A seventh round, on the plan for release 1.5, a functional revision of the
top, gave R47 to R53. Release 1.5 was not released, and their checks ran on
its build at commit 9385086 (runs/release_1_5.rst, runs/eco3_stage.rst and
runs/eco3_bench.rst). R54 to R57 are faults of the top's RTL and constraints
found against the interface and the plan after release 1.5. Release 1.6
mends them in the sources and lays out a new top, and each has a test that
fails on the sources before the mend (runs/release_1_6.rst). R58 was found
while those tests were written, and release 1.7 mends it in the sources and
lays the top out again (runs/release_1_7.rst). R59 was found while release
1.6's top was laid out.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - Chains ended on a partition's lockup latch, so ``scan_out`` launched on the falling edge and shift setup failed on all 32 chains.
     - Each chain is a top segment, a partition segment and a second top segment, and ends on a rising-edge top flop beside its ``scan_out`` pin. Every hop over 150 um starts at a lockup latch.
     - shift-mode setup in sign-off at both levels; scan shift simulation of all 32 chains; chain and connection-length script (all after stitching)
   * - R2
     - serious
     - ``rst_n`` released in mid-spectrum let bins after the release leave with weights that were never written, raised a false framing error and cut the clearing spectrum short.
     - The partition is unlocked after reset, clear and BIST until the next ``first``, with no output, no writes and no framing check. The clearing spectrum starts at that bin 0 and restarts on a ``first`` inside it.
     - bench runs ``reset_core`` (release at a random bin, access in the first cycle after) and ``stream``; four-state simulation; sign-off gate simulation from random starts and all ones
   * - R3
     - serious
     - A second integration returned the sum of both in every word, and the first after reset added into unknown contents.
     - The first spectrum of each integration writes instead of adding.
     - bench run ``integrate`` (two integrations back to back against the model, every residual word read)
   * - R4
     - serious
     - A request still high after ``rst_n`` alone was done twice, and a ``BIST_CTRL`` start left at 1 restarted BIST after any ``rst_n``.
     - Pending flag per request, crossed as a toggle. The BIST start is an Update-DR pulse crossed as a toggle. See also R17.
     - bench runs ``reset_core``, ``reset_port`` and ``reset_tap`` (each reset alone in each cycle of a transfer, each transfer counted; ``reset_port`` also resets the port after a finished ``INT_START``, which must not start again)
   * - R5
     - serious
     - BIST started while the stream accessed both ports, against the datasheet's idle-cycle rule, and afterwards the memories held March data that stalled the weights and entered a running integration.
     - The stream's accesses stop for one cycle on each side of the change of ``BIST_EN``, ``clean_valid`` is held low, integrations end, and every partition is unlocked after BIST.
     - bench run ``bist_clean`` (BIST in mid-stream, then convergence), with the SRAM model's assertion on the idle cycles
   * - R6
     - serious
     - With a truncating shift up to 15, a reference under 11 LSB never raised ``P`` from 0 and the weight stayed 0.
     - ``C`` is S25.7 and ``P`` U24.8, the shift rounds to nearest, and the top stores ``cfg_shift`` above 10 as 10.
     - model self-test and bench run ``workload`` with weak-reference cases at shifts 0 and 10; bench run ``regs`` (write 15, read 10)
   * - R7
     - serious
     - A horizontal TopMetal2 grid fed only at the north and south edges left only TopMetal1 beside the partitions as vertical metal, and the drop reached 1.5% at ``u_if2``.
     - North-south TopMetal2 straps over the partitions' TopMetal1 pin columns, ending on north and south buses, about 150 um of strap width per rail.
     - sign-off ``ir`` at the top with the six taps per rail as sources and at each partition (with the layout work)
   * - R8
     - serious
     - A 2,870 by 465 um partition gave 57 to 59% utilization after scan, tree and repair.
     - Partition about 2,870 by 515 um and die about 3,340 by 2,570 um, restated at RTL freeze from the measured area.
     - utilization in the floorplan check script at each level
   * - R9
     - minor
     - Done and fail crossed apart, so a late fail could be read as done without fail.
     - Done rises at least 4 cycles after the last compare, and the fail bits cross as data qualified by the synchronized finished flag.
     - bench run ``bist_fault`` (fault in the last March element, read through the TAP)
   * - R10
     - minor
     - Both ports of a macro could be driven from one address at once.
     - Port A is tested, then port B.
     - bench runs ``bist_fault`` and ``bist_clean``; BIST run on the final netlist (with the layout work)
   * - R11
     - minor
     - Counting from the first to the last output bin gave more than 4.0 cleaned bins per cycle.
     - The window is whole output spectra at 256 cycles each, with the four IFs in step.
     - bench run ``workload`` and the locked goal on ``bench_clean_bins_per_cycle``
   * - R12
     - minor
     - ``scan_en`` is held by case analysis in every mode, so its fall before the launch is never timed.
     - The test protocol gives ``scan_en`` two shift periods to settle, and ``scan_en`` gets a buffer tree.
     - sign-off electrical check on the ``scan_en`` tree and the capture test in the scan simulation (with the layout work)
   * - R13
     - minor
     - Top segments through the west margin's input registers and the east strip's output groups cross gaps of 177 to 325 um.
     - A hop over 150 um starts at a lockup latch, and placement keeps each group together.
     - chain and connection-length script on the routed database (with the layout work)
   * - R14
     - minor
     - Without a full-adder cell, eight 16 by 16 multipliers would take most of the top's cell budget.
     - The integrators use dedicated squarers, and the top's estimate is restated after the first synthesis.
     - cell count at the first synthesis in the run records
   * - R15
     - minor
     - TopMetal2 over the whole die would enter the keep-out.
     - Straps and taps stop outside the keep-out.
     - floorplan check script
   * - R16
     - minor, not taken
     - Choosing ``UPDATE_II`` by the count nearest 18,000 could pick 2 where 1 fits.
     - None. Both values are synthesized and counted, and the one nearest the planned 18,000 cells is kept. That is 2: 16,477 cells against 19,554 at 1.
     - cell counts at synthesis at both values, in the run records
   * - R17
     - serious
     - Toggles reset to 0 in one domain only. After one transfer both toggles are 1; ``rst_n`` before the core takes the next request drops the completion toggle to 0, which the front end reads as a completion, and the write is lost. A ``trst_n`` or ``rst_n`` after a BIST run makes the start toggle and its copy disagree and starts a test.
     - Both ends of each toggle crossing are reset asynchronously when either domain's reset is asserted, and each is released in its own clock. The pending flag survives ``rst_n`` and resends its request.
     - bench runs ``reset_core``, ``reset_port`` and ``reset_tap`` (each reset in each cycle of a transfer, starting from both levels of the toggles, each transfer done exactly once, no false BIST start)
   * - R18
     - serious
     - A clear at bin 100 of an integration's first spectrum left words 100 to 255 unwritten, and the second spectrum added into the sums of an earlier integration without any error.
     - A spectrum boundary that ends an incomplete spectrum restarts the integration at that bin 0, in write mode, with its spectrum count back at 1.
     - bench run ``integrate`` (clear during the first spectrum) and the model
   * - R19
     - serious
     - At ``UPDATE_II`` = 2, bin 255 of an odd spectrum and bin 0 of the next even spectrum reached the shared update hardware one cycle apart, so one of them lost its update once every two spectra.
     - In even spectra a bin enters the update path one cycle after its read, so entries stay two cycles apart. If a malformed stream still brings two entries one cycle apart, the later one is not updated.
     - model at ``UPDATE_II`` = 2; every bench run at 2, where ``stream`` drives both cases, and at 1 with ``make sim-ii1`` (see the run records)
   * - R20
     - serious
     - The plan credited 2,323 setup buffers and 600 remapped cells to the top's 0.5 ns setup margin and set a target of 17,500 cells. Top runs at 0.05 and 0.5 ns differ by about 10 cells, remapped cells replace synthesized ones, about 400 setup buffers are the ``scan_en`` tree, and the memories need 0.37 to 0.40 ns of hold on their data pins at the fast corner, so about 1,300 cells can be recovered, not 2,700.
     - The target is 19,400 routed cells of the top's own, from tie cells and antenna diodes. The margins are derived from the flow's agreement with sign-off, and every class is counted before and after.
     - cell-growth table of the release 1.1 layout by class (runs/release_1_1.rst); margins and repair counts in runs/top_repair_margins.rst
   * - R21
     - serious
     - A partition at 19,000 cells in the unchanged outline reads about 51.4%, below the utilization check's 51.5%, since the band leaves only 5,523 um2 of cell area to remove.
     - No cell target for the partition. If the saved area takes it below 51.5%, its outline is restated by whole rows and the die stays.
     - utilization script on the routed partition (``make check-utilization``; runs/release_1_1.rst)
   * - R22
     - serious
     - With gates on every register that holds, the TAP's instruction-loaded ``BIST_CTRL`` mask would sit behind a gate whose test enable is ``scan_en``. During a scan test with ``tck`` pulsed, the mask would load the data register on every edge, and a capture of ``BIST_CTRL`` after the test and an ``rst_n`` would read 0 instead of the mask last written.
     - Clock gating is limited to the ``clk`` and ``pclk`` domains. No gate in the ``tck`` domain opens on ``scan_en``.
     - the project's scan check on the final netlist (``make check-scan``), which fails on any clock gate that drives a ``tck`` register; seen to fail on a netlist with a gate put in front of ``u_tap.mask[0]`` (runs/clock_gating.rst)
   * - R23
     - minor
     - A tie shared by fanout and distance can join reset pins inside and outside a fence, so it joins no fence and is pushed to the fence edge, where such cells caused the overflow of top run H.
     - A tie is shared only among registers of one fence, or only among unfenced registers.
     - tie check of the floorplan script (``make check-floorplan-grouper``), global-routing overflow and the congestion map of the release 1.1 layout (runs/tie_sharing.rst, runs/release_1_1.rst)
   * - R24
     - serious
     - Spares marked dont-touch and tied through the shared ties stop the flow: tie sharing runs after global placement and reconnects every tied pin that it moves, and a pin of a dont-touch cell cannot be disconnected, so nearly every cluster stops the flow at both levels.
     - Each cluster carries its own four ties, at most 8 pins each, and tie sharing skips spares and their ties by name. The spares are tied before they are marked dont-touch, since a pin of a dont-touch cell cannot be connected either.
     - both levels built to GDS with spares (runs/spare_cells.rst); the spare check's tie clause in the floorplan check and in ``make checks`` (runs/spare_check.rst)
   * - R25
     - serious
     - The spare flop's fallback onto the ``clk`` tree fails either way: dont-touch leaves the tree builder unable to connect it, and without dont-touch the removal of cells that drive nothing deletes it, since an open output loads nothing.
     - Every removal step skips spares by name. Sign-off reads the spare flops with their clocks held low without any entry, so the fallback is not taken.
     - the spare check on the routed database of each level (every spare present, unmoved, tied, outputs open); sign-off's structure, equiv, rtl, constrained, clocks and gatesim groups on both levels with spares (runs/spare_cells.rst)
   * - R26
     - serious
     - About 29 top clusters shared by logic area leave cells in at least two input-register fences over 290 um from any cluster.
     - The count follows from reach: a grid per fence and per unfenced area, every logic cell within 150 um of a cluster of its own region.
     - spare distance check at each level (runs/spare_check.rst, runs/release_1_2.rst)
   * - R27
     - serious
     - In the partition, 2 rows of 15 clusters give tiles of 191 by 163 um, 177 um Manhattan from centre to corner.
     - Distances are Manhattan. The partition takes 2 rows of 21 clusters, tiles of 136 by 163 um.
     - spare distance check; utilization script on the routed partition (``make check-utilization``)
   * - R28
     - minor
     - The mix was counted as 13 cells of 150 um2; it is 12 cells of 172.4 um2 whose 25 tied inputs need four ties, about 201 um2 a cluster.
     - Figures restated in the specification; the ties are counted in the spare class.
     - cell-growth table of the release 1.2 layout (runs/release_1_2.rst)
   * - R29
     - minor
     - The partition routes no signal on Metal1, so a fit of Metal1 has no nets, and the platform's Metal1 value is a placeholder.
     - Metal2 to Metal5 are fitted, and Metal1 keeps the platform's value.
     - the partition's flow and sign-off slacks side by side in runs/canceller_repair_margins.rst
   * - R30
     - serious
     - The estimate of 35 to 40 top clusters took the south strip as one row of clusters. The strip is 246 um tall, so one row reaches only about 27 um along it. The west margin and the east strip's room between the fences also hold unfenced cells (the ``clk`` trunk, the settings, BIST and scan buffers).
     - Two rows of 19 in the south strip, a column of 15 in the west margin and 2 by 15 tiles over the east strip, of which those wholly in fences hold none. A cluster whose tile a fence or blockage cuts stands where the farthest free site of its tile is nearest, not beside the tile's centre.
     - spare distance check at each level; the flow's own report of each tile's farthest free site (runs/spare_cells.rst)
   * - R31
     - minor, open
     - The plan routes the signals between the east strip and the partitions along the channels and keeps spares out of them, so the router's repeaters there lie up to about 1,350 um from any cluster. No grid meets both rules.
     - The channel repeaters are not held to the reach. The spare check reports them apart with their count and largest distance, and a metal-only change on such a route takes its spares at the channel's ends.
     - spare check's channel line at the top (runs/spare_check.rst, runs/release_1_2.rst)
   * - R32
     - serious
     - The change copied from the resynthesized cones of ``reply_rdata[0]`` and ``[1]`` takes 61 distinct cells of 17 types (``a22oi``, ``and2``, ``nor3``, ``a21o``, ``nand4`` and more), most of which the spare mix lacks, and at least 95 spares against the control fence's 66 logic spares. Two syntheses share no names, so a structural comparison returns whole cones.
     - The change is found on release 1.2's routed netlist. The ``ID`` address decode is already a net, so bit 0 takes a rewire of one gate input and bit 1 takes two spares. Equivalence with the patched RTL's synthesis proves it.
     - sign-off ``equiv`` and ``rtl`` of the revision; the metal ECO stage's lists of changed nets and used spares
   * - R33
     - serious
     - The D nets of both registers carry Metal5 wiring in release 1.2's DEF, and some nets of the gates that a rebuilt cone would free reach Metal5 and TopMetal1. A changed net is routed again from scratch, so those masks would change and the frozen layers fail.
     - Patch points lie only on nets routed on Metal4 and below, and new wiring uses Metal1 to Metal4. Every other net keeps its wires. Each changed net's layers before and after are recorded.
     - ``[frozen]`` layers (Via4 to TopMetal2) of the revision's sign-off; the run record of release 1.3
   * - R34
     - serious
     - Gates that the change frees would be tied to the ties that the used spares release, but a spare tie takes at most 8 pins and only those of its own cluster, and some freed gates lie outside the fence, so the spare and tie checks fail.
     - As few gates as possible are freed. A freed gate keeps its place and its input nets, and only its output is opened. The spare check takes the metal ECO stage's list of used spares.
     - the spare check and its tie clause on the revised top (``make checks-eco``)
   * - R35
     - serious
     - The first edit, which moves a spare's input off its tie net, is refused, because every spare and spare tie net is dont-touch and a pin of a dont-touch cell can be neither connected nor disconnected.
     - The stage clears dont-touch on the spares that it uses and on their tie nets only, makes the edit and sets dont-touch again.
     - the metal ECO stage's log; the spare check on the revised top
   * - R36
     - serious
     - ``ID_VALUE`` stands in ``grouper_pkg``, which is also a source of the partition. A patched package changes the partition's sources, so the ``levels`` check fails, or passes only because the copy's paths match nothing while the partition is signed off on the old package.
     - The RTL patch touches only ``reg_file.sv``. The package and every source of the partition stay byte-equal, and the partition keeps its release 1.2 sign-off.
     - ``levels`` check of the revision's sign-off
   * - R37
     - minor
     - The testbench takes the expected ``ID`` from the RTL package, so it cannot tell a wrong revision byte, and its files are locked.
     - The locked files stay byte-equal. The revision's testbench is a patched copy that checks the ``ID`` word against a literal of its own, and it must fail on release 1.2's netlist.
     - gate simulation of the patched testbench on both netlists (fails on release 1.2, passes on release 1.3)
   * - R38
     - minor
     - A flow variant that also runs the timing ECO's repairs removes cells that drive nothing, such as freed gates, and may add buffers or diodes.
     - The revision's variant runs the metal ECO script alone.
     - ``[frozen]`` figures ``cells_added`` and ``cells_removed`` of the revision's sign-off (goals 0)
   * - R39
     - minor
     - The timing ECO cures an antenna fault only with a diode, which a metal-only change cannot add.
     - An antenna rule on a new wire is met by the router's choice of layers within Metal4.
     - sign-off ``antenna`` of the revision
   * - R40
     - minor
     - A control-port read path to ``reply_rdata`` once missed setup by 0.268 ns (run record "ECO stage on a real setup miss"), and the change alters the logic ahead of two of its endpoints.
     - The slack of the changed registers' paths is read before and after the edit.
     - sign-off ``slack`` of the revision; the metal ECO stage's slack before and after
   * - R41
     - minor
     - Most cells of the changed cones lie unfenced in the south strip, not in the control fence, so spares taken from the register file's region come from the wrong clusters.
     - Spares are taken from the cluster nearest each changed pin, in that pin's own region.
     - used spares and their distances in the revised top's spare table
   * - R42
     - serious
     - The top counts each partition at the power of the partition's newest sign-off run on the same GDS. With one partition GDS signed off at 137.5 and at 150 MHz, a top of one grade after a partition run of the other counts the partitions' power and supply current at the wrong clock, against the wrong goal.
     - Each top configuration names its own grade's partition run in the partition's ``[[macro]]`` (``report``), and the record shows the partition power that each top counted. Release 1.2's and 1.3's configurations name the 137.5 MHz run.
     - ``levels``, ``power`` and ``ir`` of both top configurations, with the partition power per grade in the release record
   * - R43
     - minor
     - The plan named the top's worst path at 137.5 MHz (+0.554 ns) as a memory read. It is a half-cycle scan hop, and three residual memory reads fall short at 150 MHz (-0.034, -0.015 and -0.002 ns), mostly on the 5% derate over the clock path that the memory and its read register do not share.
     - The released layouts are timed at 150 MHz before any change, with the failing endpoints by class, and the three reads are fixed at their cause, with the slack of every path that the change touches at both grades before and after.
     - timing of the released layouts at 150 MHz (runs/grade_150_released.rst); sign-off ``slack`` of the revised top at both grades; the ECO stage's table of changed paths
   * - R44
     - minor
     - A false path into every ``SCD`` pin would override the maximum delays that bound the top's clock-crossing scan hops in ``func``, ``capture`` and ``bist``, so those paths would have no bound.
     - No false path into ``SCD``. The partition's ``scan_in`` budget is derived again for the faster grade.
     - sign-off ``constrained`` and ``slack`` of both levels at both grades
   * - R45
     - serious
     - The easy fixes cannot close the reads in metal. A later leaf of the register's gated subtree gains at most 0.027 ns, an ungated leaf removes the register's clock gate and changes its next state, and the data nets of ``host_rdata[5]`` and every net on ``host_rdata[10]``'s pins carry Metal5 or Via4.
     - Changes on nets routed in Metal4 and below: ``u_mem_resid1``'s ``A_CLK`` moves from its leaf buffer's output to that buffer's input net, and a spare buffer of the nearest south-strip cluster goes into the clock of the collar register of ``read_data[28]``. The stage rejects any changed net with wiring on Via4 or above and any clock net that would exceed 8 loads before it edits.
     - sign-off ``frozen`` (layers), ``slack`` and ``electrical`` of the revised top at both grades; the changed paths' slack before and after in the ECO stage's table
   * - R46
     - serious
     - One ``scan_in`` budget cannot serve both grades. The 137.5 MHz partition configuration binds it at 2.8 ns, and at 150 MHz the partition closes only with about 2.63 ns or less, so a shared value fails ``sdc`` at one grade or ``slack`` at the other. The budget also sits in a file that the partition's layout flow reads.
     - The core period and the budget are variables of the constraints that each reader sets: 7.2727 and 2.8 ns for the layout flow and the 137.5 MHz modes, 6.6667 and 2.5 ns for the 150 MHz modes, with a matching port entry in that configuration. The rebuild of release 1.2 is judged by its DEF checksums.
     - sign-off ``sdc`` and ``slack`` of the partition at both grades; the partition's DEF checksum against release 1.2's
   * - R47
     - serious
     - A bin at full scale reaches stage 4 in cycle t+4 while an ``INT_START`` for its IF is decoded. The start flushes stages 1 to 4 but not the write request that ``pipe_write`` loaded, so the word is written at the end of t+5. With the counters cleared by the register file at the start, the word's count strobe arrives about three cycles after the zero, and ``CLIP`` reads 1 while the IF is armed and has written nothing.
     - The integrator alone decides what is counted. A start or a restart raises a load strobe (with 0, or with the restarting word's own count) through the same registers as the count strobes, and the load wins over a count in the same cycle. The interface states that a word in the write register when a start arrives is written but not counted.
     - the patched bench's ``clip`` run, which sweeps ``INT_START`` over the cycles around the last writes of a running, a done and an aborted integration against its model (runs/eco3_bench.rst); sign-off ``bench``, ``mutants`` and ``gatesim`` of the revised top
   * - R48
     - serious
     - The leaf nearest integrator 3's new write-stage flops is ``u_mem_resid3``'s own ``A_CLK`` leaf, which has room. About 12 fF more on its ``sg13g2_buf_2`` delays ``A_CLK`` by about 0.03 ns and slows its edge, which takes ``read_data[18]`` (+0.024 ns at 150 MHz) below zero. A record of paths into and out of the new logic alone would not show it.
     - No new sink joins a clock net that reaches a residual memory's clock pin or a register with under 0.1 ns of setup at 150 MHz in any mode of the core clock, nor a leaf that drives a clock gate whose flops have under 0.2 ns of hold. The stage times every path of every sink on each changed clock net, through gates, at both grades, before and after.
     - the ECO stage's barred clock nets and its table of paths at the changed clock nets (``make check-eco3-paths``); sign-off ``slack`` of the revised top at 150 MHz
   * - R49
     - serious
     - The registers whose next state changes are ``reply_rdata[15:0]`` and ``reply_err``, whose resynthesized cones are the whole read multiplexer. Copying them brings 64 long nets through the band under ``u_mem_resid3`` and leaves the old multiplexer dead.
     - Cones are copied for new registers only. The reply registers are edited by hand (flow/grouper/eco3/reply_edit.v): one gate ahead of each D and of the error decode, so no logic cell is freed.
     - sign-off ``equiv``, ``rtl`` and ``frozen`` (cells removed) of the revised top
   * - R50
     - minor
     - With W = 0 an input of −2048 gives exactly 0x8000 and would be counted, while +2047 gives 0x7FF0 and would not, so a count of 0x7FFF and 0x8000 takes in only the negative input clips.
     - A part counts at a magnitude of at least 2047.0 (0x7FF0 to 0x7FFF, 0x8000 to 0x8010), which takes in every saturated part and both signs alike.
     - the patched bench's ``clip`` run at and just below the threshold of both signs
   * - R51
     - minor
     - The strobes were named as the only new long nets, but each full-scale bit runs from the integrator's input at the east strip's output register fence to its write stage beside the memory, and the detection adds a pin to most cleaned bin nets, which are then rerouted.
     - These nets are listed with the strobes for repair, routing, scan reach and the rerouted-net count. A start net's new loads share a buffer of their own beside the net when they are several or far.
     - the stage's list of changed nets and their layers; sign-off ``frozen`` (nets rerouted)
   * - R52
     - minor
     - A 16-bit counter meets the clock-gating rule, and one gate would drive 16 flops against the kit's fanout limit of 8.
     - Two gates per counter, one for each byte, each on a leaf chosen so that the gated flops keep the skew within 0.7 ns.
     - sign-off ``electrical``; the project's skew and clock-gating checks on the revised top
   * - R53
     - minor
     - The bench list had no ``rst_n`` alone in mid-count and no ``prst_n`` or ``trst_n`` alone, which the requirements ask for at every new state.
     - The bench covers ``rst_n`` alone in mid-count (counts 0, an access in the first cycle after release) and ``prst_n`` and ``trst_n`` alone (counts kept).
     - the patched bench's ``clip``, ``reset_core`` and ``reset_all`` runs
   * - R54
     - serious
     - After a BIST run whose mask leaves a partition out (0x0000F, 0x000F0 or 0x80000, with every IF streaming and running), the controller sent the unselected partitions their unlock as it left DRAIN. Each took its clear two edges later and its bins at the two edges before as running bins, which left the east output registers 6 and 7 edges after the unlock, while the run's hold ended after 5. Each such IF sent two stray cleaned bins with ``clean_first`` low.
     - The unlock of the unselected partitions is sent at the end of the March, 8 cycles earlier, and the top holds each IF's output registers for its own partition: a left-out one exactly until its last running bin has passed them, so a ``first`` taken after its clear but before the run ends still starts a whole clearing spectrum.
     - ``tb/bist_partial_tb.sv`` (``make sim-bist-partial``, and an extra bench of the top's sign-off): each mask, and 16 starts 4 edges apart; it fails on the sources before the mend
   * - R55
     - serious
     - ``req_low_seen`` in the control-port front end had no reset and only kept or set its value while the port was in reset. After power-up or a scan test it could start as 1, and a request held high from power-up through the first ``prst_n`` was then taken and acknowledged. In four-state simulation of the netlist ``ctl_ack`` was unknown after reset.
     - At its first edge out of reset, ``WAIT_IDLE`` takes a request only when ``ctl_req`` was low at the reset's last edge or at one of the two edges of its release, read from a three-edge history that holds no state across the reset. A request raised while ``prst_n`` is asserted is not allowed (interface, Control port).
     - the four-state check's held-request runs from X and from 1 (``make check-xprop``; they fail on the sources and netlist before the mend)
   * - R56
     - serious
     - Each toggle crossing's synchronizer output and its copy are both cleared by the link reset, which either domain's reset asserts, and their inequality drove a state machine that the reset leaves running. Cleared 50 ps either side of a receiving clock edge, ``prst_n`` alone made the core carry out a held ``CLEAR`` again, ``rst_n`` alone raised ``ctl_ack`` for a request that was never carried out, and ``trst_n`` alone started the BIST controller, which aborted every integration, cleared the last status and with a late mask clear started a run.
     - In every toggle crossing the compare feeds one flop on the same link reset (``req_event``, ``done_event``, ``start_event``), from which the state machine takes the event. The sign-off reason of the reset crossing states the assertion side.
     - ``make sim-reset-skew``, three directed cases with one flop cleared 100 ps after the other around a clock edge, both orders (they fail on the sources before the mend)
   * - R57
     - minor
     - The constraints and the sign-off crossing entry said that the BIST status settles four core cycles before the finished flag rises. The controller loads the status at the edge that raises the flag.
     - The written reason is that the TAP captures the status only while its two-flop copy of the flag is high, at least one ``tck`` period after the flag was caught, and the path is bounded to one core period. The exception is unchanged.
     - sign-off ``constrained``, ``exceptions`` and ``crossings`` of the top at both grades
   * - R58
     - serious
     - After ``ACK`` the front end waited in ``WAIT_IDLE`` for ``ctl_req`` low. A host that raises its next request at the first ``pclk`` edge after it sees ``ctl_ack`` low, which the interface allows, was then never acknowledged. The locked bench waits one more cycle between transfers, which hides it.
     - ``ACK`` returns to ``IDLE``, since ``ctl_req`` was seen low there, and ``IDLE`` takes the next request at the following edge. ``WAIT_IDLE`` is entered from reset alone.
     - ``tb/ack_turnaround_tb.sv`` (``make sim-ack-turnaround`` in ``make ci``, and an extra bench of the top's sign-off), which fails on the sources before the mend; the top's sign-off fault ``ack_wait_idle`` plants the old transition and sees the bench fail
   * - R59
     - serious
     - In release 1.6's first top layout the tree clocked ``u_mem_resid0``'s clock pins about 0.05 ns after its read-data registers, with 5% derates on about 2.4 ns of unshared branches. At 150 MHz its reads closed at +0.008 ns in the layout flow, and the other memories were within 0.1 ns of zero.
     - Behind the tree, each residual memory's clock pins move to a buffer of their own, fed from the free-running tree net within 250 um that brings them nearest 0.3 ns before the earliest register that their read data reaches (plan, Sizes and margins). The layout is timed at 150 MHz.
     - the layout flow's clock step report (``cts.log``); sign-off ``slack`` and ``clocks`` of the top at both grades
