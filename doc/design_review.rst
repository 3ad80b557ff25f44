=====================================
Back-Propagation Engine Design Review
=====================================

1 Findings
==========

Each row is a fault of the architecture shown by a worked failing case, before design work. Rows R1 to R11 come from the
first review and S1 to S5 from a second review of the corrected architecture. A third review, of the release 1.1 change
that moves stage A's products onto the lanes' multipliers and redraws the tile and the top, gives A1 to A3, and a fourth, of
release 1.2's plan for the top's hold buffers, repeaters and tile clock pins, gives B1 to B5, and a fifth, of release
1.3's plan for spare cell clusters in both levels, gives C1 to C5, and a sixth, of release 1.4's plan for the base
layers (the tile clock pins' own tree, the timing models and the top's spares), gives D1 to D8. A seventh, of release
1.5's plan for ``STATUS.core_reset`` made by a metal-only change on release 1.4's top, gives E1 to E6. High marks a
wrong result or a missed target, medium a fault limited to a corner case, a test step or a size estimate, and low a
fault that makes a check or a fallback fail without hiding a fault of the design. The fix is the one that the
specification and the interface specification now state, and for A1 to A3 also the one that the RTL and the layout
scripts now build. The last column names the testbench runs (the specification, section 12.2), the
project's checks (section 12.3) and the run records that cover each case.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Softmax pass 2 with ``res_ready`` 1, 1, 0, 1, 1, 1. The tile stops one cycle after the top, so R2 is lost and R3
       sent twice, in all eight tiles at once, and the lockstep assertion stays quiet.
     - high
     - The top drives ``res_ready`` one cycle ahead of its own enables, so the tile's enable equals the top's. The east
       link has a ready latency of one cycle, and the top asserts that each tile's ready equals its enable.
     - tile runs stalls and stall_random, top runs backpressure and review_cases, the top's assertion that each
       tile's ready equals its enable
   * - R2
     - A stall in the cycle after an SRAM read. The macro reads the next address at the held edge, and the held beat
       restarts with a wrong operand.
     - high
     - ``bpe_sram`` gates the macro's clock with the stage enable, so the read data stand while the stage is held.
     - top runs backpressure and review_cases (stalls after every memory read)
   * - R3
     - 1/N reaches the tile only with pass-2 beats, after C1 and C2 are formed. The first layer-norm group after a reset
       uses an unknown 1/N, and one after a change of ``ROW_LEN`` the old one.
     - high
     - S and 1/N ride ``wt_data`` in both passes and are latched with the last pass-1 beat.
     - top runs layer_norm and resets, tile runs layer_norm and reset
   * - R4
     - ``ROW_LEN`` = 4 makes pass 1 one beat, in which one statistics macro cannot give eight values of r. Seven tiles
       use a stale or unknown r.
     - high
     - The eight values are read ahead into holding registers while the memory is idle, and layer-norm pass 1 waits
       until all are present.
     - top runs row_lengths and layer_norm
   * - R5
     - IR shares of 2.0% for the top and 0.4% for the tile against 2.4%. Every tile clock cell sits behind the top's
       drop and exceeds the clock-cell limit of 1.6% wherever it is placed.
     - high
     - 1.4% for the top and 0.4% for the tile, with at most 0.2% of the tile's own drop at its clock cells.
     - IR-drop sign-off at both levels (runs signoff_tile_final and signoff_top_final), ``check-clock_cell_drop``
       (run checks_final)
   * - R6
     - An elementwise unit with three BF16-by-FP32 products per element and a full FP32 product for softmax puts the
       tile at 32,000 to 38,000 cells.
     - high
     - Two fused sums per element, each with at most two BF16-by-FP32 products, and one shared multi-cycle multiplier
       for the row constants.
     - run synth_first, cells by unit
   * - R7
     - A one-beat row after a longer row. The second accumulator is never restarted and adds an unknown value after
       reset or an odd-beat sum of the row before.
     - medium
     - The first beat of a row restarts both accumulators, the idle one at +0.
     - top run row_lengths, tile runs matrix and mixed
   * - R8
     - The power virus needs every macro accessed each cycle, but matrix mode reads only the weight memories, so nine
       of twelve macros stay idle.
     - medium
     - ``CONTROL.exercise`` makes every matrix beat read each saved memory and the statistics memory, and folds the
       words into ``SIGNATURE``.
     - top run workload
   * - R9
     - ``rst_n`` falls just after an edge while ``s_axis_tready`` is a synchronously reset register. The producer
       completes a transfer into a slice that is being reset, and the beat vanishes.
     - medium
     - ``s_axis_tready`` and ``m_axis_tvalid`` are gated by the live core reset and rise one cycle after the logic
       leaves reset.
     - top run resets, the port budget of ``rst_n`` to the two outputs (specification, section 10.2)
   * - R10
     - The top's testbench reaches no signal inside the design, so it cannot time a tile's ports to measure L.
     - medium
     - The tile has its own testbench, which measures L at its ports.
     - tile run latency, ``check-tile_latency``
   * - R11
     - Per-row copies of the weight broadcast and the distribution, and a FIFO sized without the extra cycle of R1, put
       the top at about 8,200 flops against 6,000.
     - medium
     - One register stage in the middle of each strip reaches every tile row, and the FIFO is sized from the round trip.
     - run synth_first, 5,597 flops at the top
   * - S1
     - A new statistics load follows words already read ahead from the old contents. The next layer-norm group uses the
       old values of r.
     - high
     - Every statistics load beat sets the row index to 0 and empties the holding registers, and the read-ahead waits
       until the load's last beat is written.
     - top runs loads and review_cases
   * - S2
     - A register write performed while a group's beats wait in the input slice changes the mode of data already
       accepted.
     - high
     - ``STATUS.busy`` also counts accepted beats not yet sent, and configuration writes are refused while it is 1.
     - top runs registers and review_cases
   * - S3
     - A core reset after the core has performed a register request but before the port acknowledges it. After the
       reset the core sees the request again and repeats it.
     - medium
     - The core's acknowledge is kept through a core reset. A performed request is not repeated, and a pending one is
       performed once after the reset.
     - top runs resets and review_cases
   * - S4
     - An ``opnd`` beat with valid 1 in matrix mode, or a valid on one link without ``grad_valid``. The link hands the
       beat over, but the tile never consumes it.
     - medium
     - Every link of a beat's mode is valid in the same cycle, unused links hold valid at 0, and the tile asserts both.
     - the tile's link assertions and the top's ready assertion, in every run of both testbenches
   * - S5
     - A capture that pulses ``clk`` and ``reg_clk`` together samples the crossings between the domains, which no mode
       times.
     - medium
     - The clock multiplexers select ``scan_clk`` only when ``test_mode`` and ``scan_en`` are both 1, and each capture
       pulses ``clk`` or ``reg_clk``, never both.
     - the select of ``bpe_clock_mux``, the integration notes, section 8.2
   * - A1
     - A tile 13% smaller, 1,119 sites wide (60.426 um). The block, 55.566 um wider than the tile, is then 115.99 um
       wide, which holds two bump columns instead of three. Two columns had given 9.7 mV of VSS drop against the
       9.8 mV that the top's 1.4% of the 0.7 V supply allows, which leaves no margin.
     - high
     - The block stays at least 116 um wide, and the east strip takes up what the tile loses. The outer columns'
       M9 straps span 18 um and stay inside the core, so the layout holds the block at least 120.16 um wide.
     - the top's floorplan check (``scripts/check_floorplan.py``, block at least 120.16 um wide, with the planted
       narrow block of ``check-flow-faults``), the top's IR-drop sign-off (run signoff_top_1_1)
   * - A2
     - Stage A's three byte products need a 3:2 row and a 32-bit carry-propagate addition ahead of the 40-bit
       alignment and sum in stage 2, and cannot stay in carry-save form, because the window's floor does not
       distribute over the two vectors (floor(2/2) = 1, floor(1/2) + floor(1/2) = 0). An extra rank of about 280
       flops, less one carried rank of about 70, adds about 80 flops to the tile instead of saving 128.
     - medium
     - Stage A on the lanes is synthesized on trial at SS before the outline is drawn, and the gain is stated with
       the stage split that the trial gives (stage A in stages 1 to 4, specification, section 4.4). The rest of
       the 10% area cut comes from the merged result delay line and from area mapping where the paths have slack.
     - the synthesis trial's per-unit table and paths (run synth_trial_1_1, in the area recovery run record), the
       tile's sign-off timing (run signoff_tile_1_1)
   * - A3
     - The tile's worst drop, 0.161%, is at a clock buffer, whose limit inside the tile is 0.2%, so a 20% smaller
       outline gives 0.201%. Stage A reads the lanes' product registers, which change on every matrix beat of the
       power virus.
     - medium
     - Stage A's 192 inputs are held at zero unless a pass-2 beat stands in stage 1, and the tile's clock cells stay
       out of the lanes' bands.
     - the AND gates that hold stage A's inputs at zero (the tile's RTL), the tile's IR-drop sign-off (run
       signoff_tile_1_1), ``check-clock_cell_drop`` (run checks_1_1), the tile's workload power against
       release 1.0's 8.57 mW (run signoff_tile_1_1)
   * - B1
     - Removing the flow's hold margin leaves two neighbouring FIFO registers at 0 to +1 ps of hold at FF, under the
       +5 ps target, because hold repair stops at its margin.
     - high
     - The last repair after detailed routing keeps 5 ps plus the gap between the router's extraction and sign-off's;
       only the 10 ps at the tree and on global routes come down, to 5 ps at the top. The gap proved up to 12 ps on
       the clock branches, so the last repair reads OpenROAD's extraction, which is sign-off's, with a 6 ps margin,
       and times the output ports flat.
     - the top's hold at FF in sign-off and ``make check-flat_timing`` at FF in both modes (runs signoff_top_1_2b and
       checks_1_2b: +6.1 ps at sign-off, +7.1 ps and +6.4 ps flat; runs signoff_top_1_2 and checks_1_2 had missed by
       1.2 ps and 2.3 ps)
   * - B2
     - The 15% cell target needs the hold buffers cut by 69% if the repeaters stay out of scope.
     - high
     - The repeaters are in scope; the hold paths are sorted by cause and the repeaters read before any flow change.
     - the sorted hold paths and the repeaters' reading (run hold_sort_1_1, ``make repeater-report``), ``make
       cell-breakdown`` by kind and link length (run signoff_top_1_2b: 26,789 cells, 2,138 hold buffers)
   * - B3
     - Balancing the tile clock pins after the last hold repair takes up to 7 ps of hold from every link into a
       delayed tile, and an ECO timed on older parasitics sees no wires on the new clock nets.
     - high
     - The pin stage runs on the routed top before the last hold repair, which extracts again after it.
     - ``make check-flat_timing`` at FF in both modes (run checks_1_2b), the pin stage's report
       (reports/7_clock_pins.rpt of run signoff_top_1_2b)
   * - B4
     - The pin balance does not act on the short-link hold buffers, which lie between the top's own registers.
     - medium
     - The top's own tree and the flow's hold repair are read as causes, and any tree change is budgeted against
       the top's setup at SS.
     - the sorted hold paths (run hold_sort_1_1), the top's setup at SS in sign-off (run signoff_top_1_2b: +0.032 ns)
   * - B5
     - A pin target of 12.5 ps and a balance aimed at the tiles' flops disagree when the pins' edges differ.
     - medium
     - Every tile clock pin is driven by the same cell, and the target holds for the pins and for the tiles'
       earliest flops.
     - ``make check-clock_tree`` at SS, TT and FF (run checks_1_2b: pins 10.2, 10.6 and 12.1 ps apart, earliest flops
       10.2, 10.5 and 12.3 ps; run checks_1_2 had 17.5, 17.2 and 18.7 ps); release 1.3 misses it (run checks_1_3:
       pins 16.8, 12.9 and 20.0 ps), and a balanced tree of the pins' own met it but was not kept (run checks_1_3b:
       8.3, 5.5 and 5.3 ps; specification, section 7.2)
   * - C1
     - Clusters kept out of the lanes' bands leave a lane cell at the tile's west edge about 29.5 um from the nearest
       spare, against a reach of 15 um.
     - high
     - Gate clusters stand inside the bands, and the reach is 15 um to a cluster's gates and 30 um to a spare flop.
       Spare flops join the ungated tree after it is built, on leaves east of the bands, so none draws a clock
       buffer into a band.
     - ``make spare-report`` (run checks_1_3: 14.1 um to a cluster's gates and 28.4 um to a spare flop in the tile), the finish stage's check that no clock buffer stands in a
       band (run spares_1_3d)
   * - C2
     - Tree leaves, shift hold buffers, lockup latches and ties that the spares bring fall into the top's non-spare
       kinds, which have 121 cells left under 26,910.
     - high
     - Spares and their ties form one kind and the cells that serve spares alone a second. Spare flops hang on
       existing leaves, register-domain spares stay on chains 0 and 1, and the cells the spares cause are budgeted
       before layout.
     - ``make cell-breakdown`` by kind (run signoff_top_1_3: 26,467 non-spare cells, 578 spares, none serving spares alone; run spares_1_3a, with the spare flops in
       the tree build, had 27,514 and 72 cells serving them)
   * - C3
     - Clusters placed before global placement cannot follow a congestion map, and a ``dont_touch`` spare flop stops
       the tree builder.
     - high
     - The grid is chosen from release 1.2's routed layouts, the spares are created after the scan swap and fixed,
       gates and ties carry ``dont_touch`` and flops do not, and the finish stage checks every spare's cell and place.
     - the finish stage's spare check (run spares_1_3d: 343 tile and 578 top spares unchanged), ``make check-floorplan-bpe_tile`` (run
       checks_1_3: 58.0% from the scan netlist)
   * - C4
     - A top reach of 50 um adds about 70 ps of detour at SS against +32 ps of setup.
     - medium
     - The top's reach is 25 um, and the spare report gives each cluster's worst setup slack beside the estimated
       delay of a detour of twice its reach.
     - ``make spare-report`` (run checks_1_3: 23.7 um at the top; cluster 22 has 27.2 ps less slack than its detour)
   * - C5
     - A spare scan flop with an inverted output and no reset or enable cannot replace a gated, reset pipeline
       register from an 18-cell cluster of single gates.
     - medium
     - At least four gates for each spare flop, two of them inverters, with AO22x1 and AOI22xp5 beside every flop.
     - ``make spare-report``'s check of each cluster's cells (run checks_1_3)
   * - D1
     - Cells in front of the builder's root, aligned at SS alone, leave the top's registers about 15 to 20 ps before
       the tiles' earliest flops at FF, on about 2,900 links into the tiles.
     - high
     - The builder's root is fed from the root of the pins' tree over a wire of the same make-up, whose length and
       last cell the pin stage chooses on the routed wires so that the registers' mean lies within 10 ps of the tiles'
       earliest flops' mean at SS and FF. The cell breakdown counts the hold cells of each form.
     - ``make check-clock_tree`` at SS, TT and FF and ``make cell-breakdown`` (runs checks_1_4 and signoff_top_1_4;
       the forms tried in ``runs/tile_clock_tree_1_4.rst``)
   * - D2
     - A spare flop 50 um away adds about 70 ps of detour at SS against +24 ps of the top's setup.
     - medium
     - The spare report holds every top register to a spare flop of its own domain within 25 um and lists each spare
       flop's slack beside its detour. The target is missed and listed (D3, D7).
     - ``make spare-report`` and ``make spare-report-rejects`` (run checks_1_4)
   * - D3
     - Spare flops spaced by reach find no ungated leaf within the tree stage's 30 um, and hung farther they broke
       the clock slew and block skew limits.
     - medium
     - Spare flops for every register were placed from a layout of this release's tree and hung on buffers of their own
       fed from the nearest leaf (run tree_1_4g). The buffers' feeds ran up to 282 um and the block skew reached 322 ps,
       so the top keeps release 1.3's six spare flops beside leaves, and the flop reach stays open.
     - ``make check-clock_tree`` (run tree_1_4g's layout, block skew 322.1 ps) and ``make spare-report`` (run checks_1_4)
   * - D4
     - The balanced pin tree put the top model's hold check of ``m_axis_tready`` at FF 6.5 ps off flat, and the read-back
       compares no TT.
     - medium
     - Both checks were traced through the kit's timing groups. The layout tool timed gates whose inputs switch
       together as one event, below every group of the tables; the views now time each input alone, and the read-back
       compares SS, TT and FF.
     - ``make handoff-readback`` at three corners and ``make handoff-readback-rejects`` with a TT fault (runs
       handoff_1_4a and handoff_1_4b; ``runs/models_1_4.rst``)
   * - D5
     - The plan looked for the routing marker's cause at the pin and root cells, about 70 um from it in the other strip.
     - medium
     - The marker is a ring through the M2 strap of a clock gate's ``CLK`` pin on a leaf net with the builder's rule.
       The route stage routes such a net again without the rule.
     - the route stage's marker count of zero (every run since tree_1_4a; ``runs/tile_clock_tree_1_4.rst``)
   * - D6
     - Models written by OpenSTA give the tile's clock-tree arc as one value, and the top's tree stage, which reads
       the tile's insertion against the pin's edge from the model, stops.
     - high
     - The models stay the layout tool's, with each input timed alone. The views step also writes the tile's
       earliest flop's insertion against the pin's edge at each corner, which the top's alignment reads.
     - ``make handoff-readback`` (run handoff_1_4b) and the pin stage's report of the pins and the alignment
       (``build/bpe_top/reports/7_clock_pins.rpt``, run signoff_top_1_4)
   * - D7
     - The strips' pipeline registers stand behind clock gates, so spare flops along the strips find no ungated leaf
       that drives flops.
     - high
     - Nets into the clock gates arrive 20 to 230 ps before the flops at SS, and buffers fed from the nearest leaf
       broke the block skew (D3). The flops stay beside ungated leaves that drive flops, and the per-domain reach is
       listed as missed.
     - ``make spare-report`` (run checks_1_4) and ``make check-clock_tree`` (run tree_1_4g)
   * - D8
     - If OpenSTA is the timer that leaves the table, the plan keeps the failing model check and still requires
       ``make signoff`` to end with status 0.
     - medium
     - The layout tool's timer was the one off the table and can be set to each input alone, so no cell of the tile
       changed and the check passes.
     - ``make handoff-readback`` (run handoff_1_4b)
   * - E1
     - The router moves neighbouring wires and clock trunks when the changed nets are routed, so a tile pin's branch
       can shift by a few ps and take that hold from the links into its tile, while the frozen check, which compares
       the tree's cells, places and sinks, still passes.
     - high
     - The changed nets are routed in a scratch run from release 1.4's final DEF with every other net held as
       special wiring, and their wiring is spliced into the ECO's DEF. Every other net keeps release 1.4's wiring,
       and sign-off's figure of rerouted nets equals the number of changed nets (specification, section 14.3).
     - the frozen check on ``bpe_top_eco``, with 30 nets rerouted for 30 changed nets and no change to the clock tree
       (run signoff_eco_1_5), and the clock-tree check on the ECO's top (run checks_eco_1_5 against checks_1_4).
       Its pins, earliest flops, insertion and top's part equal release 1.4's. The alignment at SS is +6.4 ps
       against +6.3 ps, through the new wires' coupling to two clock trunk wires, and stays listed as a miss of the
       target (run record of release 1.5's change).
   * - E2
     - An OA21 with an inverter on the spare flop's QN stores the flag's complement, and the other wiring clears the
       flag during reset, so the ECO's netlist is not equal to the patched RTL register by register.
     - medium
     - The spare flop holds the flag itself. Its D is an AOI22xp5 of the synchronized reset and QN with the delayed
       clear, whose ``perform`` term contains the reset, so the next state is 1 in reset whatever the clear. The
       checkers match the flop with the RTL's flag register without a pairing by name (specification, section 14.3).
     - sign-off's equivalence and RTL checks on ``bpe_top_eco``, 5,616 of 5,616 registers with nothing undecided
       (run signoff_eco_1_5). The project's own equivalence check was tried on the top and did not serve, since it
       found no partner for 11,279 registers, so it is not run on the top.
   * - E3
     - An OR at the D of ``read_data[3]`` bypasses its load enable. A core reset while a ``STATUS`` read's acknowledge
       crosses flips the read data, and the register domain's address reaches a core flop outside the perform term.
     - medium
     - The flag enters the read multiplexer's bit-3 leg through an OA21x2 on the OA332's C2 input, whose C1 is the
       inverted ``perform`` term, so ``read_data[3]`` loads only in the cycle in which the access is performed
       (specification, section 14.3; interface specification, section 6).
     - the core reset during a crossing ``STATUS`` read in ``+test=core_reset_flag``, since release 1.6 part of
       ``+test=added_cases``, and sign-off's crossings check and equivalence check on ``bpe_top_eco`` (run
       signoff_eco_1_5)
   * - E4
     - The frozen check's start was the layout tool's database, which sign-off's tools cannot read, so the check fails
       on every run.
     - medium
     - The ``[frozen]`` start is release 1.4's final top DEF, rebuilt from the repository.
     - the frozen check on ``bpe_top_eco`` (run signoff_eco_1_5) and in the release run (run release_1_5), both
       PASS with 30 nets rerouted
   * - E5
     - The locked bench reads its cases from the repository's root, which keep release 1.4's values, so the patched
       bench compares the ECO's ``STATUS`` reads with the old expected files and finds no file for the new case.
     - low
     - The patch points the copy's bench at the copy's cases through the define ``CASE_FOLDER`` in the ECO's design
       file. The locked bench and cases stay as they are and keep judging release 1.4.
     - sign-off's bench check on ``bpe_top_eco``, whose 12 runs pass (run signoff_eco_1_5), among them
       ``+test=core_reset_flag``
   * - E6
     - The fallback with new cells cannot pass a frozen table that keeps the base layers and counts no added cell.
     - low
     - The fallback has a ``[frozen]`` table of its own, which keeps the placement, the ports, the pins and the
       outline and lists the new cells and the fill cells that they replace under ``except``, each with its reason.
       It is used only if the metal-only form misses timing (run record of release 1.5's change).
     - No run. The fallback was not used, because the metal-only form met timing, so its frozen check was not run.
