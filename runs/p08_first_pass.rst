.. ----------------------------------------------------------------------------
.. p08_first_pass.rst : first pass through scan, trees, routing and GDS
.. ----------------------------------------------------------------------------

p08 to p12: the first full pass
===============================

Run p08 took the RTL of the second review through every stage for the first
time: scan groups and chains after global placement, clock trees, routing on
M1 to M7, fillers and GDS. It routed with no router violation, and the flow's
own extraction read +16.2 ps of setup at SS and +5.0 ps of hold at FF. A
sign-off run on it without the function group then showed five kinds of miss.
Each run after it answered some of them.

1 Misses of p08
---------------

Sign-off failed these checks (``build/signoff/p08``)::

    FAIL  crossings    capture: 188966 crossings with no [[crossing]] entry
    FAIL  electrical   port_buffers: 42 ports meet logic with no buffer or pad
    FAIL  slack        hold/shift/SS: -0.071807 ns, hresetn to u_cdc.fabric_running
                       hold/capture/FF: 754 of 47972 endpoints miss
    FAIL  ir           drop/VDD: 3.56 % (at most 2.4)
                       drop/VSS: 2.7269 % (at most 2.4)

The clock script found the same fabric problem from the other side: in shift
the fabric flip-flops arrived at 342 to 346 ps and group 0's core flip-flops
at 210 to 227 ps, so group 0 had 135 ps of skew.

* Crossings. In capture the four shift clocks are separate clocks, so every
  path between scan groups counted as a crossing, and the synchroniser and
  reset schemes were judged against clocks that are one domain in test. The
  shift clocks keep a fixed stagger, so the configuration now declares them
  related and keeps the crossing schemes to ``func``. A crossings-only run on
  the same layout then passed 9 of 9 items.
* Ports. No stage buffered the ports, and the AHB inputs met logic directly.
  Placement now runs ``buffer_ports``.
* Hold in test. The flow's constraints held the functional clocks only, so
  hold repair never saw the test controller's port timing or paths between
  scan groups with the clocks aligned. The flow constraints now declare the
  shift clocks with the capture waveform and the 4 ns port budgets.
* Fabric against group 0. The tree builder had buffered the nets from the
  clock ports to the muxes: ``clk`` reached the four group muxes through more
  cells than ``hclk`` reached the fabric mux, and ``shift_clk0`` reached the
  fabric mux through one cell more than group 0's mux. A balance made after
  the muxes in func therefore failed in shift. The port nets are now left
  unbuffered, so both modes see the same trees after the muxes.
* IR drop. The checkerboard of bumps gives each rail half the bumps of the
  earlier plan (DR-22). The M8 and M9 straps went from 1.6 um at a 10 um pitch
  to 2.0 um (the layers' widest) at 6.4 um, and each bump now feeds every strap
  under its pad at points 4 um apart.

2 Runs between
--------------

p09 repeated p08 from the committed scripts. The router left a ring of wire
on one net (``check_wiring``: 1 fault), which the finish stage now opens
before its checks. Its GDS had lost the technology vias, because a make
variable of the scan checks had replaced the GDS stage's LEF list; the
variables got their own names, and the merge now fails when a via of the DEF
is missing from the layout.

p08 and p09 copied clock gates down to their leaf clusters. The equivalence
checker could not pair the copies with the RTL's gates and ended without a
proof after 1,025 s. p10 built the trees without copies: insertion rose by
less than 10 ps (300.7 to 323.0 ps against 291.6 to 317.5 ps at the tree
builder's estimate), and the routed netlist was proved equal to the RTL in
40 s.

A first p12 put the test budgets on the scan outputs too. A 4 ns output delay
also counted against their 900 ps functional bound, which read -3,290 ps and
drew the repair away from the core paths. The scan outputs were taken out of
that section and p12 was run again.

3 A stopped run that went on
----------------------------

Stopping a flow by its make command left the router's process running,
because the router takes its folders from the environment and no pattern on
the folder name found it. The router of the first p12 went on after the
folder had been cleared and the run started again, and overwrote the routed
database of the second p12 at its end; a later check rebuilt the final
stage from it and found 101 shorts in extraction. The layout judged by
sign-off was therefore built again from an empty folder as p13, with no
other router running.
