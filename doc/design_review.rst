Albatross-FMR design review
===========================

The plan was reviewed before any design work, against the requirements
alone, by working concrete cases through it; only faults that a case could
show were kept. A second reading of the plan and the requirements added R2-1
and R2-2; nothing was run for it. The
table keeps each fault, the fix now in the specification, and the test or run
that covers it. "Open" means the covering run has not been made yet.

===== ======== =========================================== ================================================ ==============================================
ID    Severity Failing case                                Fix                                              Covered by
===== ======== =========================================== ================================================ ==============================================
DR-1  high     A command bit held as a level is seen as a  Command bits are one-cycle pulses; every flop     bench run ``test=reset_cross`` (each reset
               new rising edge when a core reset alone     that holds crossing state is cleared by either   alone in each cycle of a command transfer)
               clears the core's edge detector, so the     reset and released by its own domain's
               command runs twice.                         synchronizer.
DR-2  high     With core_rst_n low and axil_rst_n high,    A core-in-reset flag in the AXI4-Lite domain     bench run ``test=reset_core`` (accesses during
               AXI4-Lite transfers complete OKAY and       holds every AXI4-Lite ready low.                 the reset, then one in the first cycle after)
               commands are lost.
DR-3  high     SRAM address and mask pins have a 40 ps     A strong driver at each pin, a realistic         open: electrical check on the routed layout;
               transition limit that no sky130hd cell      SDC limit, and the pins listed under             floorplan check of driver positions
               meets at the slow corner.                   ``[[timing.macro_pin]]``.
DR-4  medium   A rotation near plus or minus 90 degrees    Range d_r = -15..15; a peak on angle row 16      cases with d_r = 15, -15 and a peak on row 16,
               peaks on angle row 16, which stands for     sets the AMBIGUOUS flag; both peak heights are   compared with the model
               both, and the warp then goes wrong          in the record.
               silently.
DR-5  medium   Pass 2 writes kx = 16 over the DC column's  The reference phase stores hold kx 0..15 only.   case ``dc_phase``, compared with the model
               reference phases.
DR-6  medium   The log-polar fetch at kx = 16 reads an     The outer radius is 14.7 bins, so the upper kx   model assertion on the largest kx fetched;
               unwritten word half, so the first result    neighbour is at most 15.                         first pair after reset in four-state
               after reset is unknown.                                                                      simulation
DR-7  medium   scan_out held to 12 ns in the functional    scan_out is gated by scan_mode, and the          open: timing in both modes on the routed layout
               mode leaves 0.93 ns for a 0.78 ns           functional SDC holds scan_en and scan_mode at 0.
               clock-to-output.
DR-8  medium   The starting utilization left the taps out. The core is sized with the taps counted.       floorplan check on the placed design (CI)
R2-1  high     An asynchronous core-in-reset flag lowers   Both resets are synchronized on assertion as     bench runs ``test=reset_core`` and
               ready between clock edges, so the master    well as release; AXI4-Lite ready falls from an   ``test=reset_axil``
               counts a write that the slave never took;   AXI4-Lite flop before the core logic enters
               an AXI4-Lite reset during a pair start can  reset.
               give the pair a mixed configuration.
R2-2  high     A reference that follows an unpaired        A reference that completes before the current    case ``malformed`` (reference replaced before
               reference either hangs the input or         pair has a complete live tile replaces the       its live tile), compared with the model
               pairs every later live tile with the        stored one and restarts the pair at pass 1; it
               previous reference.                         is held off only while pass 1 reads the slot.
===== ======== =========================================== ================================================ ==============================================
