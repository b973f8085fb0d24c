Two more trials of the top's clock tree: gates without a tree below them, and smaller leaf clusters
======================================================================================================

Both trials rebuilt only the tree step, from the placement of run 21's kept trial (run 18's
placement on the partition's tree-stage views), in a folder of their own with 4 threads, while
run 22 was built. Neither was routed; both are judged at the tree stage against run 21's kept
tree, and neither is kept. The readings come from ``scripts/probe/tree_probe.tcl`` on each
tree-stage database (parasitics from placement, clock wires with M5's resistance), and from the
tree step's own log (after its repair).

What they aimed at
------------------

- Setup at ``u_host_if``'s clock gate enable from ``host_out_ready`` (-90.3 ps at SS on run 21's
  tree). The gate takes its clock 227 ps before the register that the port budget counts from,
  because its 22 registers (after the clones) hang three buffer levels below it.
- Clock pin slew: 154 register clock pins over 60 ps at SS on run 21's tree (run 19's sign-off
  found 21 over the 60 ps limit at TT), mostly leaf nets of the builder in ``u_delay_unit0``
  (BUFx8 driving 8 to 17 pins, up to 91.6 ps) and balance buffers at the centre of spread loads
  (up to 162.8 ps).

The trials
----------

G1, ``TOP_CLOCK_GATE_CELL=ICGx4_ASAP7_75t_L``: every gate (422, after the clones) given an ICGx4
and left out of the builder's net list, so that it drives its at most 24 registers itself.

G2, ``TOP_CLOCK_CLUSTER="12 25"``: the builder's leaf clusters held to 12 sinks and 25 um.

===============================  ==========  ==========  ==========  ===========  ===========  =============
tree                             setup, SS   hold, SS    hold, FF    clock pins   balance      hold buffers
                                                                     over 60 ps   target       of the step
===============================  ==========  ==========  ==========  ===========  ===========  =============
run 21's kept tree               -90.3 ps    met         -13.5 ps    154          994.7 ps     9,931
G1, gates drive their registers  -133.3 ps   -15.2 ps    -14.4 ps    764          1,025.8 ps   5,973
G2, clusters of 12 and 25 um     -103.6 ps   -7.3 ps     -18.1 ps    157          994.7 ps     9,969
===============================  ==========  ==========  ==========  ===========  ===========  =============

Total negative slack (all clocks, probe): run 21's tree -898.1 ps setup and -223.7 ps hold; G1
-1,758.4 and -407.2 ps; G2 -1,087.5 and -378.4 ps. The tree step's own reading after its repair:
-89.4 / -13.5 ps (run 21), -132.9 / -15.6 ps (G1), -102.7 / -18.1 ps (G2).

What they showed
----------------

- G1: an ICGx4 that drives its share of registers over the share's spread gave clock pin slews up
  to 176.8 ps at SS, and the latest sink moved from 948.5 to 979.7 ps. The gate still took its
  clock 243 ps before the budget's register: the balance delays a gate's branch from above only
  as far as its latest register allows, and the slow gate net left the rest below it. Fewer hold
  buffers (5,973) did not make up for 43 ps of setup and five times the slew misses.
- G2: smaller clusters left the slews as they were (157 pins) and cost 13 ps of setup. The slew
  misses come from long nets to spread loads, not from cluster size.
- The host path is not a tree matter alone: ``host_out_ready`` also misses into ``beat_count``'s
  D pins (-71.8 ps in G2, -81.1 ps in run 19's sign-off), a path of about 300 ps of logic after
  the 490 ps input budget.

Neither option is kept in the flow. The flow is unchanged by these trials.
