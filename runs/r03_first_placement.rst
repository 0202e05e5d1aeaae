R03: first placement at 24 queues
=================================

The netlist of R02 was floorplanned and placed with scan flip-flops swapped in
and 16 chains stitched after the first global placement. Utilization at the
first placement was 52.0% on a core of 336.2 x 209.5 um (1.60:1).

The hub takes 7,755 um2 of cells at 24 queues, far more than the 4,800 um2 of
the plan, so the corridor between slices 1 and 2 was widened to 89 um and the
hub region runs from y = 29.7 to 184.1 um, straddling the two pass-through
fences.

Setup at SS with ideal clocks missed by 219 ps. Violating endpoints by unit:

.. code-block:: text

   u_shaper.tokens     167  -219.3
   u_shaper.conform     20  -202.2
   u_qmgr.cell_meta     20  -186.7
   u_sched.margin      234  -167.4
   u_sched.claim_valid  16  -156.4
   u_regs.ack_rdata     13  -155.6
   u_qmgr.look_entry   322  -143.8
   u_sched.deficit     260  -118.0
   u_writer.occupancy   51   -50.8

Three causes stand out in the paths:

- The shaper's token update runs from the rate register through an adder,
  the clamp to the burst size and the length subtraction, about 30 levels in
  one cycle, although the shaper is outside the grant loop by design.
- The link RAM output (240 ps with the 10% macro derate) reaches the
  scheduler's credit margins through fanout buffers, so the scheduler waits on
  a macro, which the plan forbids.
- The register read multiplexer takes every status field in one core cycle.

The link chase loop met with 286 ps to spare and the data macro read path with
505 ps, so the floorplan of the link RAMs and slice channels holds. The fixes
went into the RTL of the hub, the shapers and the registers.
