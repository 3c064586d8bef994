Albatross-FMR design review
===========================

The plan was reviewed before any design work, against the requirements
alone, by working concrete cases through it; only faults that a case could
show were kept. A second reading of the plan and the requirements added R2-1
and R2-2; nothing was run for it. A reading of the routed layout, the
constraints and the run records of the first signed-off layout added R3-1 to
R3-5. A reading of release 1.0's sign-off reports and records added R4-1 to
R4-7. Before the clock and reset distribution of release 1.1 was scripted,
its plan and the requirements were reviewed apart from the work on it, and
the cases worked through on the first layout built from it (timing runs of
sign-off's netlist and parasitics) added R5-1 to R5-10. A reading of release
1.1's layout picture, records, clock trunk script and clock gate wiring added
R6-1 to R6-5, and a review of the release 1.2 plan, by cases worked through
it and small simulations of the gate, added R6-6 to R6-9. A reading of
release 1.2's README, picture, ECO script and configuration, run records and
the macro's Liberty added R7-1 to R7-5, and a review of the release 2.0 plan
by cases worked through it added P2-1 to P2-5. A second, independent review
of that plan as written, of its RTL and of its clock scripts, with the first
layouts built from it and small timer runs of its own, added P3-1 to P3-13.
Readings of releases 2.0 and 2.1 and reviews of their plans added R8, P4
and P5. A reading of release 2.1's README, picture, spare script, pending
list and records added R9-1 to R9-4, and a review of the release 3.0 plan
by cases worked through it added P6-1 to P6-4. A second, independent review
of that plan as written, with the figures of the first 90 MHz trial layout
(nothing was run for it), added P7-1 to P7-6. A reading of release 3.0's
RTL against the specification, of its interface specification and of its
release records added R10-1 to R10-5, and a review of the release 3.1 plan
added P8-1 to P8-5. A reading of release 3.1's records added R11-1 to
R11-5, and a review of the release 4.0 plan added P9-1 to P9-5. Runs of
revision 0x02 at its ports against the interface specification, the
specification and the integration notes, and a reading of its reset paths,
added R12-1 and R12-2.
The table keeps each fault, the fix now in the specification, and the test
or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - A command bit held as a level is seen as a new rising edge when a core reset alone clears the core's edge detector, so the command runs twice.
     - Command bits are one-cycle pulses; every flop that holds crossing state is cleared by either reset and released by its own domain's synchronizer.
     - bench run ``test=reset_cross`` (each reset alone in each cycle of a command transfer)
   * - DR-2
     - high
     - With core_rst_n low and axil_rst_n high, AXI4-Lite transfers complete OKAY and commands are lost.
     - A core-in-reset flag in the AXI4-Lite domain holds every AXI4-Lite ready low.
     - bench run ``test=reset_core`` (accesses during the reset, then one in the first cycle after)
   * - DR-3
     - high
     - SRAM address and mask pins have a 40 ps transition limit that no sky130hd cell meets at the slow corner.
     - A strong driver at each pin, a realistic SDC limit, and the pins listed under ``[[timing.macro_pin]]``.
     - whole sign-off run (electrical passes, pins listed under ``[[timing.macro_pin]]``); floorplan check (drivers within 12.9 um of their pins, worst pin slew 73 ps)
   * - DR-4
     - medium
     - A rotation near plus or minus 90 degrees peaks on angle row 16, which stands for both, and the warp then goes wrong silently.
     - Range d_r = -15..15; a peak on angle row 16 sets the AMBIGUOUS flag; both peak heights are in the record.
     - case set ``rotations`` (d_r = 15, -15 and two peaks on row 16), compared with the model
   * - DR-5
     - medium
     - Pass 2 writes kx = 16 over the DC column's reference phases.
     - The reference phase stores hold kx 0..15 only.
     - case set ``dc_phase``, compared with the model
   * - DR-6
     - medium
     - The log-polar fetch at kx = 16 reads an unwritten word half, so the first result after reset is unknown.
     - The outer radius is 14.7 bins, so the upper kx neighbour is at most 15.
     - model assertion on the largest kx fetched; resampler unit test; first pair after reset in the four-state check (``make check-xprop``), which passes
   * - DR-7
     - medium
     - scan_out held to 12 ns in the functional mode leaves 0.93 ns for a 0.78 ns clock-to-output.
     - scan_out is gated by scan_mode, and the functional SDC holds scan_en and scan_mode at 0. The same budget on scan_in missed by 0.49 ns after placement, because the scan mux inside the flop ignores the case analysis; the functional SDC therefore cuts setup from scan_in, which the equivalence proof with scan_en at 0 shows to be false in that mode.
     - whole sign-off run: slack, sdc and constrained pass in ``func`` and ``shift``
   * - DR-8
     - medium
     - The starting utilization left the taps out.
     - The core is sized with the taps counted.
     - floorplan check on the placed design in CI (46.00% at the start, taps counted)
   * - R2-1
     - high
     - An asynchronous core-in-reset flag lowers ready between clock edges, so the master counts a write that the slave never took; an AXI4-Lite reset during a pair start can give the pair a mixed configuration.
     - Both resets are synchronized on assertion as well as release; AXI4-Lite ready falls from an AXI4-Lite flop before the core logic enters reset.
     - bench runs ``test=reset_core`` and ``test=reset_axil``
   * - R2-2
     - high
     - A reference that follows an unpaired reference either hangs the input or pairs every later live tile with the previous reference.
     - A reference that completes before the current pair has a complete live tile replaces the stored one and restarts the pair at pass 1; it is held off only while pass 1 reads the slot.
     - case set ``malformed`` (reference replaced before its live tile), compared with the model
   * - R3-1
     - medium
     - The floorplan took its outline from the netlist it read, so an ECO patch or another synthesis setting would move an outline that must never change.
     - The die and core are fixed figures in the floorplan settings, with the derivation kept in this plan.
     - ``make check-outline`` in CI (a netlist with 4,000 buffers added gets the same die and core), runs/check_outline_fault.rst
   * - R3-2
     - medium
     - Chains 0 to 6 held about 780 core_clk flops and chain 7 only the 64 axil_clk flops, so a shift took 783 cycles where about 700 would do.
     - Eight chains of 689 to 695 flops by location; the axil_clk flops end chain 3 behind a lockup latch on core_clk.
     - scan shift check of every chain on the routed netlist in ``make signoff``; sign-off's ``shift`` timing at ss and ff; equivalence with ``scan_en`` at 0
   * - R3-3
     - low
     - The sequencer sink's output-position assertion fired in a four-state run from a random start, on a state that no reset had made.
     - The sink's, tile writer's, sequencer's and result output's assertions are armed only once a reset has reached them.
     - four-state runs of the four reset tests from seeds 1 to 40 (runs/four_state_seeds.rst); seed 25 stays a listed miss, an RTL reset held low from time 0 behind closed clock gates, which the netlist clears
   * - R3-4
     - medium
     - The SRAM address, mask and data inputs were held only by the design-wide 0.75 ns transition limit, beyond the range of the macro's Liberty tables, so its timing there is an extrapolation.
     - The worst routed transition at each class of SRAM input is reported against the table range, and the figures that rest on extrapolation are named.
     - runs/closure.rst (routed figures at ss)
   * - R3-5
     - low
     - CI took its thread count from the machine, so the flow's results changed with it.
     - CI, ``make signoff`` and every sign-off run use eight threads.
     - two flow runs from the same inputs wrote the same routed DEF; .ci/run and the Makefile
   * - R4-1
     - medium
     - The clock structure was the tree builder's own with a skew bound: the resampler's gate sat ten cells of six kinds from the core_clk port, its registers seventeen, the mean arrival was 3.8 ns at ss and 686 tree buffers drew 9.8 mW.
     - A trunk of inverters along the centre channel to eight taps, split north and south, the gates at the centre of their registers and fed from the chain, the tree builder below the taps and gates only, and the branches balanced on the extraction (the plan, "Clock and reset distribution").
     - ``make tree-figures`` in ``make signoff`` (sign-off's extraction at ss and ff), runs/clock_reset_tree.rst
   * - R4-2
     - medium
     - The core logic reset reached the transpose buffer's chip select registers through about sixty repeaters in series, 11.8 ns at ss, with 0.59 ns of recovery slack against the 12 ns bound in ``shift``.
     - A trunk of ``inv_16`` on the same channel with groups of at most 16 pins, its nets and cells kept from repair, which buffers long nets against switching neighbours.
     - ``make tree-figures`` (reset depth, delay, recovery slack in both modes), runs/clock_reset_tree.rst
   * - R4-3
     - medium
     - The hand-off SPEF came from the router's own extraction, 25% more ground and 19% less coupling capacitance than sign-off's, so port slacks differed from sign-off by -0.22 to +0.17 ns at ss.
     - The hand-off extracts with OpenROAD as sign-off does, and its flat timing runs in OpenROAD.
     - ``make check-handoff`` (each port's own worst path within 20 ps of sign-off at ss and ff), runs/handoff_checks_fault.rst
   * - R4-4
     - low
     - The closure record read launch against capture latency without the clock reconvergence credit, so it gave 0.37 ns of skew on the worst ``func`` path where sign-off counts 0.035 ns.
     - A credit column and net skew in the path tables, generated from the reports, and the text corrected.
     - runs/closure.rst, ``make closure-paths-fault``
   * - R4-5
     - low
     - The README said that a tag marks release 1.0, and the repository as it landed holds no tag.
     - Each release is named by its commit in the README and the runs table.
     - README and runs/table.rst
   * - R4-6
     - medium
     - A tile writer whose ``free_for`` lost its ``&& !hold`` term passed every test, although a reference tile in progress then streams on during the warp read.
     - A unit test of the tile writer against a small sequencer model that checks the ports every cycle.
     - ``make unit`` (tests/unit/tile_in), ``make unit-faults``, runs/tile_in_fault.rst
   * - R4-7
     - low
     - The macro map ran over one page.
     - One table with a row for each macro, placement included.
     - doc/memory_map.rst
   * - R5-1
     - medium
     - The branches were balanced on placement estimates only; on sign-off's extraction the first layout's branch means spread from 2.848 to 3.177 ns and its registers by 0.383 ns at ss.
     - The ECO sizes each branch's delay cells and driver again on OpenROAD's extraction of the routed layout, which equals sign-off's.
     - ``make tree-figures`` (spread), runs/clock_reset_tree.rst
   * - R5-2
     - medium
     - A delay cell at the root of a four-register branch drove the registers itself, and their clock pins saw 178 ps at tt against sign-off's 150 ps.
     - A size is taken only where the branch's registers see at most 0.25 ns at ss and the cell's own loads at most 0.5 ns.
     - sign-off's clocks check (clock-pin slew at tt)
   * - R5-3
     - medium
     - One buffer drove a group of 15 AXI4-Lite reset pins spread over 1.56 mm, 1.09 ns at ss against the 0.75 ns limit.
     - Groups are also split wherever they span more than 300 um, and the AXI4-Lite reset has a trunk of its own with two taps.
     - sign-off's electrical check
   * - R5-4
     - medium
     - Clock tree power was 9.986 mW against a target below 9.823 mW, with leaves of about ten sinks.
     - The tree builder makes leaves of up to 24 sinks.
     - ``make tree-figures`` (clock tree power from sign-off's workload power)
   * - R5-5
     - low
     - axil_clk was 0.111 ns later than core_clk at ss, since the ECO balanced the trees to within the target itself.
     - The ECO balances the trees to within 0.05 ns on the extraction.
     - ``make tree-figures`` (gap at ss and ff)
   * - R5-6
     - low
     - The plan said the trunk is balanced at every corner, but gate branches and taps scale differently from ss to ff (ratios 2.65 and 2.32), so balance at ss leaves the gated registers about 0.1 ns early at ff and hold repair adds cells.
     - The plan says that the taps are balanced with each other at every corner and the branches at ss only; hold at ff is met by repair.
     - sign-off's hold at ff
   * - R5-7
     - high
     - The reset trunk's nets were left to repair, which strung 10 to 13 buffers into each trunk wire: 52 cells and 11.83 ns to a reset pin, and the reset assertion then reached ``s_tile_tready`` after the next edge.
     - The reset trees' nets and cells are kept from repair.
     - ``make tree-figures`` (reset depth and delay)
   * - R5-8
     - medium
     - No check timed what a reset asserted mid-pass does after the reset pins, since the timer does not follow reset-to-output arcs unless asked.
     - A timing figure with those arcs on, from the reset source to the output ports, the clock gate enables and the SRAM chip selects and write enables.
     - ``make tree-figures`` (reset assertion slack)
   * - R5-9
     - low
     - The integration notes gave release 1.0's clock arrivals (3.795 ns at ss), 0.77 ns longer than the redone trees.
     - The clock table is made again from the hand-off views of the new layout.
     - doc/integration.rst, ``make handoff`` (clock arrival table)
   * - R5-10
     - low
     - The register block stands 1.5 to 1.9 mm from the west edge, next to the sequencer, and not in the 200 um band that the floorplan gives it, so its port paths cross the strip.
     - None in release 1.1. The AXI4-Lite ports meet their 12 ns budgets with room, and the placement was left as it is.
     - open, listed in the README
   * - R6-1
     - high
     - The unit clock gates stayed closed while the core logic reset was asserted, so a start that holds that reset low from time 0 left the FFT, CORDIC and resampler registers uncleared in the RTL (four-state seed 25 of 1 to 40 in each reset test, 35 of 300 two-state ``reset_min`` starts); the sign-off bench passed only because its start was not one of them.
     - Each gate's enable is ORed with the asserted core logic reset, as a functional ECO on the routed release 1.1 database with the RTL change as a patch in eco/ (the plan, "Release 1.2").
     - in release 1.2, ``make eco1-four-state`` (160 of 160), ``make eco1-two-state`` (300 of 300), ``make eco1-four-state-netlist`` (16 of 16); sign-off of ``albatross-eco1`` with its frozen table and equivalence against the resynthesized patched RTL; the planted fault ``gate_reset_dropped`` in sign-off's faults and ``make eco1-faults``; from release 2.0 the same runs are ``make four-state-sweep``, ``make two-state-sweep``, ``make four-state-netlist`` and the two RTL faults in sign-off
   * - R6-2
     - medium
     - Hold between the clocks at ff fell to +0.035 ns on a path from an axil_clk register into ``u_regs/u_core/core_run_q``, so axil_clk could lead core_clk at the ports by only 0.03 ns beyond the specified uncertainty.
     - The same ECO puts a delay cell in front of each endpoint between the clocks that held less than 0.13 ns at ff, off the clock tree.
     - sign-off's hold at ff in both modes, ``make check-interclock-hold`` (+0.141 ns, bound 0.10 ns)
   * - R6-3
     - low
     - The runs table recorded no overflow for the closure and release 1.0 runs, while release 1.0's global route report listed 71 gcells over capacity.
     - The overflow column is read from each run's global route report, and says not recorded where the report is gone.
     - runs/table.rst, ``make congestion-summary``; runs/eco1.rst (where the gcells lie, before and after the ECO)
   * - R6-4
     - low
     - The tt SPEF and timing model shipped but were not read back.
     - The read-back runs at every corner that ships.
     - ``make check-handoff`` (read-back at ss, tt and ff) on the ECO database
   * - R6-5
     - low
     - Release 1.1's reset assertion figure was measured after its release run, on that run's folder.
     - The release run measures every clock and reset figure itself, on each level.
     - runs/release_1_2.rst
   * - R6-6
     - medium
     - The plan said holding the reset costs about a pass with all four units enabled and that the registers' data stays cleared, but no pass runs all four units and only 129 of the 4,019 gated registers have a reset; the gated trees then draw more than their workload average.
     - The plan says what toggles in reset, and the figure is measured with the gates held closed and open.
     - ``make reset-power`` (57.9 mW held in reset, 18.5 mW more than with the gates closed, at tt); the integration notes
   * - R6-7
     - low
     - The plan said the release path to the gates is timed in both modes, but in ``shift`` the mux selects the port, whose paths have only the 12 ns maximum delay and no hold check, and capture with ``scan_mode`` high has no constraints at all.
     - The plan names the checks of each mode, and the integration notes ask the tester to change ``core_rst_n`` in capture only with the clocks stopped low.
     - sign-off's timing of the gates in ``func`` and ``shift`` (the shift mode's worst setup is now that path, +6.9 ns)
   * - R6-8
     - medium
     - Sign-off's bench could not tell release 1.2 from 1.1: its ``reset_min`` start is not one that fails on 1.1, so removing the reset term at any gate left every bench run passing.
     - The ECO's bench list gains a ``reset_min`` run from start 14, which release 1.1 fails and the ECO passes (a patch in eco/); a top-level unit test counts the gated clocks' edges in reset and idle.
     - sign-off's bench and the fault ``gate_reset_dropped_bench``; tests/unit/gate_reset, which catches the two gate mutants that survive sign-off's draw (runs/mutant_survivors.rst)
   * - R6-9
     - low
     - The plan blamed the gated registers for the hold at ``core_run_q``, though neither end is gated (the core tap that clocks it is 0.13 ns late at ff), and said the delay cells cost nothing that setup needs, though some of the same data pins end core_clk paths with 3.6 ns of slack.
     - The plan gives the real cause and the setup left.
     - the ECO's log of setup before and after at each endpoint (at least 3.08 ns at ss)
   * - R7-1
     - high
     - Every macro clock pin toggled every cycle, and six were port 1 clocks of single-port macros that no pass uses. The macro's Liberty charges 9.59 pJ at each edge whatever the chip select, so the twenty pins drew 28.9 mW of the 121.5 mW workload figure and of the 57.9 mW drawn with the core reset held.
     - Each used port's clock is gated by its chip-select pin register, and each unused port's clock passes a gate that stays closed, in a new base (the plan, "Release 2.0").
     - sign-off's ``power_mw`` and ``macro_power_mw`` goals; ``make reset-power``; tests/unit/macro_clocks
   * - R7-2
     - high
     - Release 1.2's fix lived only as a patch in eco/ on release 1.1's RTL, so any base built from rtl/ lost it and failed four-state seed 25 again.
     - The reset term is in rtl/albatross.sv, and design.json keeps the added ``reset_min`` run from start 14.
     - ``make four-state-sweep``, ``make two-state-sweep``, ``make four-state-netlist``; the faults ``gate_reset_dropped_bench`` and ``gate_reset_dropped_four_state``
   * - R7-3
     - low
     - The CORDIC gate's reset input hung on a trunk net whose nearest pin was 301 um away, a branch that the ECO added to one tap half.
     - The OR terms are loads of the core logic reset net when the reset tree is built, so the tree's own group buffers reach them.
     - ``make tree-figures`` (reset depth and delay)
   * - R7-4
     - medium
     - The inter-clock hold margin of release 1.2 came from eight ECO delay cells that nothing in the constraints asked for, so a new base from release 1.1's flow would come out at +0.035 ns again.
     - The constraints state 0.15 ns of hold uncertainty between the clocks in both directions and modes.
     - ``make check-interclock-hold`` at ff in both modes (slack at least 0 under that uncertainty)
   * - R7-5
     - note
     - The worst ``func`` setup paths are the resampler's coordinate multiplier and interpolator and the FFT's twiddle multiply, 16 to 20 cells in one cycle. Not a fault at 75 MHz; a faster grade would first add a register stage there.
     - None.
     - none
   * - P2-1
     - high
     - Tying the unused clk1 pins low leaves six macro clock pins without a clock, which the flow's constraint check and sign-off's both fail.
     - A gate drives each unused clk1. Its enable could not be a tie either: the timer carries a tied enable through the gate as a constant, and the first placement reported the six pins unclocked. The enable comes from a register that resets to 0 and loads 0.
     - the flow's constraint check at every stage and sign-off's ``constrained`` check
   * - P2-2
     - high
     - The plan asked the flow's hold repair for +0.10 ns between the clocks, but the repair stops at a small positive slack.
     - 0.15 ns of hold uncertainty between the clocks in both SDCs, with its reason.
     - ``make check-interclock-hold``
   * - P2-3
     - low
     - The power derivation miscounted the pixel store (port 1 reads on every point of passes 1, 5 and 11).
     - 30,432 accesses a pair, 3.8 mW of macro clock power, about 96.5 mW in all.
     - sign-off's power figures
   * - P2-4
     - low
     - Release 1.1's trunk script gives every clock gate its own branch from the middle of the strip, which would cost fourteen branches of up to 2.7 mm; the reset power script expected exactly four gates.
     - Macro gates are loads of the local trees at their macros; the reset power script finds the gates by cell and holds the macro gates closed.
     - ``make tree-figures`` (tree power), ``make reset-power``
   * - P2-5
     - low
     - A gate over reset registers without the reset term would repeat release 1.2's failure.
     - Every gate over registers with a reset takes the term; the macro gates drive no register.
     - ``make four-state-sweep``, ``make two-state-sweep``
   * - P3-1
     - high
     - The macro gates were aligned once, on placement estimates; on the first layouts the pins of tb2 and pix0 port 0 came 0.33 ns after their wrappers' registers and mag1 port 1 0.27 ns before, about 0.69 ns of spread with the registers, and the late ones cut hold at their inputs.
     - The ECO stage hooks every macro gate again on the routed extraction before the branches are balanced. One held-off pin still comes 0.19 ns after the latest register, since its macro is flush with the core corner and its gate stands about 400 um away.
     - ``make tree-figures`` (SRAM pin spread, pending with its cause); sign-off's hold at the macro inputs
   * - P3-2
     - medium
     - The hook followed buffers only, so a gate under an inverter pair was never moved, without a message.
     - The hook walks buffers and inverters and offers only nets of the gate's own polarity.
     - the hook's log in the clock tree and ECO stages
   * - P3-3
     - high
     - Hold between the clocks came out negative at ff after the ECO stage, which decided on repair from timing taken before its own tree balances.
     - The ECO repairs hold after its balances whatever the earlier timing showed.
     - sign-off's hold at ff; ``make check-interclock-hold``
   * - P3-4
     - high
     - The inter-clock bound counted the 0.1 ns twice: the 0.15 ns uncertainty replaces the 0.05 ns, so a further +0.10 ns bound asked for 0.2 ns beyond the specified 0.05 ns.
     - The bound is a slack of zero under the 0.15 ns uncertainty.
     - ``make check-interclock-hold``
   * - P3-5
     - low
     - A delay cell for an early gate was kept even where every size made the pin worse, and the log repeated the earlier figure.
     - A cell that brings no size nearer is removed, and the log says so.
     - the hook's log
   * - P3-6
     - low
     - Hooking a gate onto a register leaf adds wire there with no check on those registers, and a feed wire has no length bound.
     - The reach is bounded (500 um at the tree stage, 300 um in the ECO stage), and sign-off's clock slew check covers the leaves.
     - sign-off's ``clocks`` and ``electrical`` checks
   * - P3-7
     - low
     - The plan kept "at most 8 cells to a clock gate", but macro gates have 7 to 9 cells before them.
     - The figure counts the gates over registers; the macro gates are counted with the SRAM pins that they drive (at most 12).
     - ``make tree-figures`` (gate depth, sink depth)
   * - P3-8
     - low
     - The tie cells at the held-off gates' test enables were left 250 to 490 um from their gates, which cost 27 antenna diodes.
     - A tie cell that holds a macro gate's input moves with the gate.
     - sign-off's antenna check
   * - P3-9
     - note
     - The unit test counts 6,160 reads a pair on the pixel store's port 1, not 6,144.
     - None in the design; the 16 extra reads were not traced and are listed as a weakness of the count.
     - tests/unit/macro_clocks (counts)
   * - P3-10
     - note
     - Twenty pins draw 28.77 mW, not 28.9, so the macros' share becomes 63.9 mW rather than 63.8; the allowance for 24 gates counts four unit gates that release 1.2 already had.
     - The record gives the measured figures.
     - runs/power_recovery.rst
   * - P3-11
     - note
     - Faults that change only power (a gate enable stuck at 1, the held-off register's input inverted) cannot be seen by the bench, so sign-off's mutants drawn there survive.
     - The macro clock test catches them; survivors are listed with their reason.
     - tests/unit/macro_clocks, runs/mutant_survivors.rst
   * - P3-12
     - note
     - The held-off register loads 0 on every edge, so it clears at the first clock edge even without a reset, a shorter window than the plan stated.
     - The plan and the unit test judge the unused pins from the first edge in reset.
     - tests/unit/macro_clocks
   * - P3-13
     - low
     - The memory map, interface and integration notes still described release 1.2, and the clock relation allowance in the integration notes risked being counted twice against the 0.15 ns in the hand-off SDC.
     - The documents give the gated and held-off ports, the power figures and the uncertainty once.
     - doc/memory_map.rst, doc/integration.rst
   * - R8-1
     - high
     - The base had no spare cells: a one-gate fix after tape-out would move placed cells, fail the frozen check with the base layers kept, and need every mask again.
     - Spare groups are added after placement and before the clock tree, a complete group within 250 um of every logic cell.
     - ``make check-spares`` on the placed layout (CI) and the routed one (release); sign-off's equivalence and LVS with the spares in
   * - R8-2
     - high
     - The ID register's revision byte was a constant that synthesis folded into the read multiplexer, so a metal-only fix would read back as its base.
     - Bits 7:0 come from eight kept tie cells, one a bit; the value stays ``0x464D5201``.
     - tests/unit/revision; ``make check-revision`` on the routed netlist; the benches' ID reads
   * - R8-3
     - medium
     - The spread with the SRAM clock pins counted six held-off pins that never toggle and set 0.489 ns.
     - The figure counts the fourteen gated pins; the six are reported beside it.
     - ``make tree-figures`` in the release run
   * - R8-4
     - medium
     - The record said that delay cells beside the early west branch's driver changed nothing, without the arrivals that show where the delay went.
     - The branch's root and leaf arrivals are recorded before and after each attempt, and the delay goes where the arrivals are set.
     - runs/spares.rst; ``make tree-figures``
   * - R8-5
     - medium
     - Release 2.0's release run began late and landed after the six-hour mark.
     - The release run starts early, on the layout that looks closed.
     - the release record's start and end times
   * - P4-1
     - high
     - Groups spread by logic density alone leave the channels and the register band beyond 250 um of a group.
     - Sites are chosen as a cover first, then for holes and by density.
     - ``make check-spares``
   * - P4-2
     - high
     - A plain spare flop can never join a scan chain, so the first fix that uses it leaves an unscanned register.
     - The spare flop is a scan flop with its data, scan input, scan enable and reset tied inactive; project chain checks exempt unused spares only.
     - the metal-only rehearsal (runs/metal_rehearsal.rst) and the scan shift of all eight chains on it
   * - P4-3
     - high
     - Isolated spare flops would use up the tree power margin.
     - Each flop stands beside a register where one is within 40 um; the others are counted and their distance bounded by the spare check.
     - ``make tree-figures`` tree power; ``make check-spares``
   * - P5-1
     - high
     - Twelve isolated spare flops with about 3,000 um of leaf wire draw about 0.16 mW, nearly all of the 0.204 mW tree power margin; the plan's 11 uW a flop on 400 um was an arithmetic slip (15 uW).
     - Flops beside a register where one is within 40 um, a gated one first; isolated sites weighed down in the cover; the spare check bounds the isolated flops' count and summed distance; the tree figures state the spares' share.
     - ``make tree-figures`` (``tree_power``, ``tree_power_spares``); ``make check-spares``
   * - P5-2
     - high
     - The axil_clk and core_clk gap moves in steps of a delay cell (0.22 to 0.31 ns at ss), wider than the 0.1 ns window.
     - The gap is measured on each layout; sizing the axil_clk root's delay cells after the balance was tried in the clock attempts (runs/clock_branches.rst).
     - ``make tree-figures`` (``gap_ss``, ``gap_ff``)
   * - P5-3
     - medium
     - The spare flops count in the core spread and, on a shared leaf, could set it.
     - They stay counted like any register; the spare check keeps most beside a register, and the tree figures list the extremes.
     - ``make tree-figures`` (``core_spread``)
   * - P5-4
     - high
     - The read multiplexer could fold the tie's constant while the cells and nets survive by name, and tie repair ran before any dont_touch.
     - The ties are dont_touch before tie repair; the check traces each tie net to the D pin of its read data bit.
     - ``make check-revision`` on the routed netlist and its fault; tests/unit/revision
   * - P5-5
     - high
     - Exempting spares by name alone hides a used spare left off the chains.
     - A spare is exempt only while its data, scan input, scan enable and reset are on its group's ties.
     - ``make check-spares-exemptions``
   * - P5-6
     - medium
     - The cover radius left too little for the group's extent and legalization; rows could start outside the core; spares could move in later legalization; cells added after the sites were chosen were not covered.
     - Radius 221 um, rows clamped inside the core, spares fixed once legalized, and the free core within 80 um of the logic covered too.
     - ``make check-spares`` on the placed and the routed layout
   * - P5-7
     - low
     - That sign-off needs no entry for the spares was unproven.
     - Sign-off's structure, equivalence and RTL checks were run on the first layout with spares and passed.
     - the release run
   * - P5-8
     - low
     - The leakage column was in pW, not nW.
     - Relabelled.
     - the plan's table
   * - P5-9
     - low
     - The SRAM spread changed definition after a miss.
     - Release 2.0's figure over the fourteen gated pins (0.303 ns) is given beside the twenty-pin 0.489 ns; the change follows review R8-3.
     - ``make tree-figures`` (``core_spread_sram``)
   * - P5-10
     - low
     - One group of headroom under a cap of 48 would stop the flow.
     - The site script allows 64 and the check 44 to 64.
     - the placement log; ``make check-spares``
   * - P5-11
     - low
     - The layers a metal-only fix may change were not stated.
     - The rehearsal keeps the base layers, pins and outline; its record names the layers that changed.
     - runs/metal_rehearsal.rst
   * - R9-1
     - medium
     - The core tree's spread grew to 0.331 ns and the mean arrival missed 3.3 ns, while the attempts were made at a branch that no longer set the figure; at 90 MHz a 0.33 ns spread can break sign-off's clock check at a port register on an extreme branch.
     - Attempts at the branches that set the figure on the 90 MHz layouts, with the port registers' offset read first; clock cells alone in the tree and the ECO's branches meeting at the mean arrival met the spread (0.156 ns), the spread with the SRAM pins (0.183 ns) and the mean (3.200 ns) on the release layout; recorded in runs/grade90.rst.
     - ``make tree-figures`` and sign-off's ``clocks`` check at both grades
   * - R9-2
     - medium
     - Global route overflow grew with each base (71, 137, 221 gcells), and a metal-only change has fewer free tracks than its base.
     - The record names where the overflow sits and why, from the congestion map, and the new base does not exceed 221 gcells (124 on the release layout, in the resampler's east end between ``u_mem_pix1`` and ``u_mem_mag1``).
     - runs/table.rst overflow column; runs/grade90.rst
   * - R9-3
     - medium
     - The bound on spare flops away from any register was raised to fit release 2.1's placement.
     - The bound is set once from the tree power that the plan kept for the spares (16 flops, 3,300 um) and the placement is held to it.
     - ``make check-spares`` and ``make check-spares-routed``
   * - R9-4
     - low
     - The metal-only rehearsal ran on a candidate layout, not the release layout.
     - None for the base; a later metal-only change is a level of its own.
     - a later metal-only change
   * - P6-1
     - high
     - Through the balanced trunk, the core reset's assertion reaches ``m_res_tdata`` about 1 ns after the 90 MHz budget, and the timer shows it only with preset and clear arcs on.
     - Registers that drive output ports take the reset from a branch straight from its source, one level of buffers with a repeater ahead of the far groups, on met3 and met4; the assertion figure is measured at both grades (+0.025 ns at 90 MHz on the release layout).
     - ``make tree-figures`` (``reset_assert_slack``) at both grades
   * - P6-2
     - high
     - The plan subtracted the clock insertion from the port budgets, which sign-off counts from the mean arrival.
     - Budgets restated from the mean arrival; port registers held within the offset on both sides.
     - sign-off's port timing and ``clocks`` check at both grades
   * - P6-3
     - high
     - The 75 MHz tree power target left room for about 40 more flops, and a carry-save product across a register costs about 31.
     - About 35 flops net for RTL work, moves that keep the flop count first, tree power read at the first trial.
     - ``make tree-figures`` (``tree_power`` at 75 MHz)
   * - P6-4
     - low
     - Both bases read ``0x464D5201``, so a metal fix to each would read alike.
     - No change to the ID; the integration notes say how a chip tells the bases apart.
     - doc/integration.rst
   * - P7-1
     - high
     - On the first 90 MHz trial the tree drew 10.208 mW at 75 MHz against the target of 9.823 mW, so neither the flop budget nor the spare bound could come from a margin.
     - The cause was read (setup repair resizing the tree, leaf cell choice) and fixed where it could be; the spare bound comes from the margin that the release 2.1 plan kept, not from a layout.
     - ``make tree-figures`` at 75 MHz on each layout; runs/grade90.rst
   * - P7-2
     - medium
     - The spare sites are chosen again on the new placement, and the trial's 64 groups of cover plus 2 by density came to 66, over the check's 64.
     - Groups by density stop at the ceiling of 64; the plan says the groups are derived again on this layout.
     - ``make check-spares``
   * - P7-3
     - medium
     - The plan aimed its spread attempts at release 2.1's branches; on the trial, other branches set the 0.582 ns.
     - Attempts chosen from each candidate layout's branch table, recorded before and after.
     - ``make tree-figures`` branch table
   * - P7-4
     - medium
     - The plan quoted a 300 ps bound for sign-off's port register clock check; sign-off allows 3% of the period or 500 ps where macros are clocked, about 0.333 ns at 90 MHz, and the trial stood at 0.329 ns.
     - The bound is quoted as sign-off states it, and the port registers' offset (``port_skew_ns``) is recorded at both grades.
     - sign-off's ``clocks`` check at both grades
   * - P7-5
     - low
     - The rule that a path below +2.222 ns at 75 MHz fails at 90 MHz holds for core_clk paths only; axil_clk paths lose 4.444 ns and the half-period SRAM reads 1.111 ns.
     - The plan gives the loss for each path relation.
     - sign-off's slack at both grades
   * - P7-6
     - low
     - The plan left out the trial's reset assertion figure and did not argue the register data pins whose assertion slack is negative at 90 MHz.
     - The figure is stated; those registers are themselves in reset or flushed by the sequencer's reset, as at 75 MHz.
     - ``make tree-figures``; bench ``reset_min`` at each grade's clock
   * - R10-1
     - high
     - The sequencer starts a pair only while the reference is valid and frees slot 0 as soon as it is not, so a live tile registered against a reference that a DROP_REF then drops is never processed (sequences A, B and C of the plan, "Release 3.1"). STATUS reads LIVE_VALID alone for good, the next live tile waits in the one-beat buffer for good, and the next reference pairs with the stale tile in a record with REUSED clear and no tile error. Sequence C is ordinary use, so this is an erratum of revision 0x01.
     - Release 3.1, a metal-only fix on release 3.0's layout as revision 0x02. A registered live tile keeps its reference, its pair starts when ENABLE is set, and slot 0 is held for it until the pair has ended pass 1 (the plan, "Tile input and pairing"). The integration notes give the erratum and its workaround.
     - the bench run ``test=pairing`` of ``albatross-m1`` and ``albatross-90-m1`` (sequences A and C, and B swept over the cycles around the last beat): nine of its 24 sequences fail on the revision 0x01 RTL and on release 3.0's netlist, and all pass on the fixed RTL and netlist (runs/metal_fix.rst)
   * - R10-2
     - medium
     - The interface specification's recipe for changing CTRL and PEAK_MIN together waited until STATUS.BUSY read 0 with ENABLE clear. With a reused reference and ENABLE set, the next pair starts at the end of the pair ahead, runs passes 1 to 4 and waits in pass 5 with BUSY set, and clearing ENABLE does not stop it, so the wait can last for good.
     - Clear ENABLE, write PEAK_MIN, then write CTRL with the new EMPHASIS and WINDOW bits and ENABLE set. No pair starts while ENABLE is clear, so the next pair copies both values (interface specification, "AXI4-Lite transfers").
     - a case of the new bench run that follows the recipe, against the model
   * - R10-3
     - low
     - The interface specification gave core_clk as 75 MHz and the crossings at 13.333 ns only, though the block serves 90 MHz too.
     - Both grades wherever a period or time appears, 11.111 and 22.222 ns at 90 MHz, 13.333 and 26.666 ns at 75 MHz.
     - the interface specification
   * - R10-4
     - medium
     - The merged GDS of release 3.0's release run differs in bytes from the working tree's build of the same commit, and the two were not compared shape by shape.
     - A layer-by-layer XOR of the two builds, and of the base against the metal fix, where only metal and via layers may differ.
     - runs/release_3_1.rst: no layer differs between the two builds of either layout; the fix differs from the base in metal and via layers alone
   * - R10-5
     - note
     - The thinnest margins of release 3.0 are the reset's assertion at 90 MHz (+0.025 ns) and the tree power (18 uW under its target), and a metal fix reroutes nets near both.
     - Both are measured again on the fixed layout.
     - ``make tree-figures`` (``reset_assert_slack``, ``tree_power``) on the fixed layout at both grades, in the release run of release 3.1: +0.059 ns at 90 MHz and +2.281 ns at 75 MHz, tree power 9.806 mW against 9.823 (runs/release_3_1.rst)
   * - P8-1
     - high
     - With the start condition alone fixed, sequence C at its simplest, with A used once, gives REUSED clear where the model sets it, because the DROP_REF clears the sequencer's note that A is current.
     - Only a new reference clears the note.
     - sequence C with A used once in the new bench run, record bit 22 against the model
   * - P8-2
     - high
     - A pair abandoned on the race of sequence B and started again takes a fresh shadow copy. A PEAK_MIN write after the first start then changes WEAK. If ENABLE was cleared meanwhile, the pair does not start again, and after an AXI4-Lite reset it takes the reset values.
     - The abandon term takes a drop from REF_VALID, which the tile writer clears a cycle after the command, so a live tile completing in the command's cycle is registered first and the pair goes on with its own copy. Only that term's load takes the new input. The tile writer's completion net at this term, tried first, missed setup at 90 MHz by 2.28 ns.
     - the B sweep of the new bench run with a PEAK_MIN write, with ENABLE cleared and with an AXI4-Lite reset, each against the model
   * - P8-3
     - high
     - The RTL's AXI4-Lite reset sets ENABLE and starts a pair whose live tile waits, while the model's did not.
     - The model takes the AXI4-Lite reset as a CTRL write of 0x7, and the plan and the interface specification say so.
     - sequence A ended by an AXI4-Lite reset in the new bench run, against the model
   * - P8-4
     - high
     - A patch made by copying resynthesized fan-in cones cannot fit the spares, since the start condition feeds about fifty registers and a group holds ten gates and a buffer.
     - A substitution of nets in the base netlist with a few spare cells, proved equal to the synthesis of the patched RTL.
     - the fix stage's list of the cells it used; sign-off's equivalence and RTL checks on both fixed levels
   * - P8-5
     - high
     - The bench holds twelve runs at most, under 40 s, and its file is locked, so the new sequences cannot simply join the base's bench.
     - One new run, listed only by the fixed levels. The bench change is a patch like the RTL's, and the base's bench is unchanged.
     - sign-off's lock, design and bench checks on both fixed levels, in CI
   * - R11-1
     - high
     - The metal fix stage names every pin it moves as the base has it and stops on any other base, so release 3.1 rebuilds only while the base at the head rebuilds exactly. A change to a shared flow script could stop the stage, or move a cell that the fix does not touch and sign off a release 3.0 that is not the one signed off.
     - The SHA-256 of release 3.1's base DEF, fixed DEF and fixed netlist are committed in full, and ``make check-base-repeat`` rebuilds both at seven threads and compares them, before a change to the flow, its scripts, the constraints, tools/ or the Makefile lands and in each release run.
     - ``make check-base-repeat`` (runs/release_3_1.sha256), its fault run on a copy of the stage scripts with another placement density, and the release 4.0 record
   * - R11-2
     - medium
     - Release 3.1's figures in runs/signoff.csv for the fixed levels came from a separate ``--record`` pass on the working tree's build, which the release record had to explain.
     - The release record names, for each level, the run whose figures runs/signoff.csv holds; the derivative's rows are recorded by a whole sign-off with ``--record`` on the working tree's build of the layout that the release rebuilds.
     - the release 4.0 record
   * - R11-3
     - low
     - The pairing run sweeps the race of sequence B in pass 1 alone of passes 1 to 4, and the interface document's cycle-exact claims have no assertion of their own.
     - No change: the patched bench is locked as release 3.1 signed it off.
     - open, listed in the README
   * - R11-4
     - note
     - The core reset's assertion reaches register data pins late at 90 MHz: 412 on the fixed layout (168 in registers that the reset clears, 244 in registers with no reset) and 136 on the derivative (65 and 71).
     - No change: a register in reset discards what it captures, and a datapath register with no reset is flushed by the sequencer's reset, which clears the valid flags ahead of it. The tree figures list every late pin with its kind (``in reset`` or ``no reset``) in ``ss_100C_1v60.func.late.tsv`` of each level's folder under build/trees.
     - ``make tree-figures`` on the derivative: 0 late register data pins at 75 MHz, and those at 90 MHz listed in the release 4.0 record
   * - R11-5
     - note
     - The tree power at 75 MHz stands 17 uW under its target on the fixed layout.
     - The derivative's shorter trunk is measured against the same target.
     - ``make tree-figures`` on the derivative at 75 MHz (runs/compact.rst)
   * - P9-1
     - high
     - A die of 3,946,000 um2 gives a start of 57.2% and a placed utilization near 60%, against the floorplan check's 45 to 47% and 60% for the base.
     - The specification derives the derivative's bounds, 56 to 58% at the start and at most 63% placed, and the base keeps its own.
     - ``make compact-check-floorplan`` on the derivative's placed layout, in CI
   * - P9-2
     - high
     - Nothing caught a change to a shared script that moves the base; CI builds at eight threads and stops at placement.
     - The derivative's stage scripts and settings are files of its own (flow/albatross_c, compact.mk), and ``make check-base-repeat`` compares the rebuilt base and fix with release 3.1's.
     - ``make check-base-repeat``, before the flow changes landed and in the release run
   * - P9-3
     - medium
     - The shorter strip does not shorten the reset's assertion path to the result outputs, and a layout from RTL starts from release 3.0's +0.025 ns at 90 MHz.
     - The first trial reads the figure with its late pins; the result output keeps its place under its pins by a placement region, with the CORDIC and correlator east of it.
     - ``make tree-figures`` at 90 MHz on the derivative: -0.048 ns on the first trial, positive with the region (runs/compact.rst)
   * - P9-4
     - medium
     - A new base reading 0x02 contradicted the integration notes, which counted metal changes within one base, and a later fix to each base could have read 0x03 for two logics.
     - Bits 7:0 name the logic revision, numbered across bases; the specification and the integration notes say so, and software takes the base from the chip ID. The bench patch of revision 0x02 is locked.
     - ``make check-revision`` with 0x02 on the derivative; sign-off's lock check
   * - P9-5
     - medium
     - CI would take about 23 minutes with the derivative's lock, design, placement, equivalence, early sign-off and checks.
     - The derivative's steps run in a second lane on cores of their own, and its levels' bench is that of the fixed levels, which read the same RTL copy and which CI already runs.
     - the CI record of release 4.0
   * - R12-1
     - high
     - An AXI4-Lite reset alone sets CTRL and PEAK_MIN, which the core logic, still running, must see whole on one core_clk edge; its path through the set and reset arcs of the register block's registers into the sequencer was bounded by nothing, since sign-off times it only as recovery against axil_clk, two core periods.
     - The tree figures measure the AXI4-Lite reset's assertion with preset and clear arcs on, from ``u_rst_axil``'s output flop to every core_clk endpoint that it reaches (135 register data pins on each layout), and hold it to a slack of at least 0 at each grade's period: +0.719 and +2.941 ns on release 3.0's base, +1.485 and +3.707 ns on release 3.1's fix, +1.372 and +3.594 ns on the derivative (90 and 75 MHz, ss).
     - ``make tree-figures`` (``axil_reset_assert_slack``) on every layout at both grades, in ``make signoff`` and the release run; ``make tree-figures-fault`` and ``tree-figures-short-fault`` fail on it
   * - R12-2
     - medium
     - The interface specification said that PAIR_COUNT, LAST_LO, LAST_HI and PAIR_CYCLES count a record when it is sent, whereas they take it one edge after the port takes it, and the reference model's notes described SCALE as a correction, while the record table gave no field's direction; it did not give when TILE_ERRORS counts, when REF_VALID and LIVE_VALID change, the abandonment of a waiting pair by a new reference, DROP_REF against a reference's last beat, the unnamed register bits, the rate of tile beats, the end of pass 14 after a waiting record, or PAIR_CYCLES of a restarted pair.
     - The interface specification ("Result record", "Registers", "Tile pairing", "Crossings between the clocks") and the specification ("Cycle counts", "Tile input and pairing") state each of them as the RTL does it; the reference model's notes give each record field's direction.
     - none: the documents alone changed, and their cycle-exact statements have no assertion of their own (R11-3)
