Global route repair, age macro clearance and the new RTL at placement (builds f7 and f8)
======================================================================================

Build f7 is the frozen RTL of commit d646b4e with the flow of commit 4acaaa5. Build f8 is the RTL of merge
commit 3cf0fc4, whose SEL-stage and pending-queue paths are formed a cycle earlier from registers, with the flow
of commit 35437d9. Both were stopped to give their cores to the closing run, f7 in the last iterations of its
detailed route and f8 at the start of its route stage.

Flow changes
------------

- Corner RC: estimates scale capacitance by 1.12 at slow and 0.88 at fast, and take the kit's via resistance
  (``runs/correlation_f5.rst``). Every slack of f7 and f8 below is read so, and is therefore more pessimistic
  than the same layout read by f5's flow.
- Age macros: table B's stands 5.22 um above way 2 of strip B (1.44 um in f5), by the 1.8 um of the kit's NW.b1
  rule and the row snap. ``make check-floorplan`` holds every macro pair to the clearance; its damaged copy with
  the macro 1.44 um above the way fails, as it must (``make check-floorplan-test`` on f7: 16 of 16 cases).
- Clock: registers over 300 um from their clock driver get a leaf buffer of their own, 55 in f7 and 56 in f8.
  In f5 the worst clock pin slew (156 ps at the typical corner) sat 555 um from its driver.
- Global route: the whole design is routed globally again after each repair, in place of an incremental route.

The repair at global route
--------------------------

Build f6 had the same clearance and stopped in the repair at global route with GRT-0267 on net15979, twice. Its
first incremental route after the slew repair left that net's global route in pieces, and the next parasitics
update read it. In f7 each repair is followed by legalization and a full global route (51 s each), and the
repair ran through:

::

    FLOW global route overflow, first: 0
    FLOW global route overflow, design: 0
    FLOW rebuffer delay line cells removed at global route: 22
    FLOW global route overflow, setup: 0
    FLOW global route overflow, repaired: 0

=============================================  ==========  ==========
Setup at the slow corner, func                 f7          f8
=============================================  ==========  ==========
After placement                                -1.65 ns    +0.05 ns
After the tree and repair                      -0.69 ns    +0.01 ns
At global route, before repair                 -2.53 ns
At global route, after repair                  -1.09 ns
=============================================  ==========  ==========

In f7 the worst families after the tree still ran from ``host_table`` to ``u_pending.rq_release`` (45 levels) and
from ``u_host_cdc.state`` to ``u_pending.key_same_q`` (34 levels). In f8 no endpoint fails after placement or
after the tree; the worst paths there are 19 to 33 levels deep (``hsh_host`` to ``u_pending.answer_mask_b``,
``age_write_a`` to ``u_pending.rq_mask_b``).

Not checked in these builds
---------------------------

f7's detailed route was stopped with 32 markers in its last iterations, so its routed repair, GDS and sign-off
did not run; the closing run covers them. f8 did not reach global route.
