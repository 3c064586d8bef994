Albatross-FMR design review
===========================

The plan was reviewed before any design work, against the requirements
alone, by working concrete cases through it; only faults that a case could
show were kept. A second reading of the plan and the requirements added R2-1
and R2-2; nothing was run for it. A reading of the routed layout, the
constraints and the run records of the first signed-off layout added R3-1 to
R3-5. The
table keeps each fault, the fix now in the specification, and the test or run
that covers it.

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
