r38: the ECO's antenna repair on a frozen clock net
===================================================

Run r37's ECO stopped in its antenna repair after routing, when
``repair_antennas`` tried to hang a diode on the frozen clock tap net
``clk_tap_east_north_clock`` (ODB-0373). This trial ran the ECO stage again
on r37's base (its ``final.odb`` and sign-off SPEF files) with the stage's
antenna repair changed: every ``dont_touch`` net is opened for the repair
only, and each diode that lands on a frozen net is listed. It ran at seven
threads in a work clone; nothing else differs from r37's ECO.

What the ECO did
----------------

The repairs went as in r37, and the global router again took up no
untouched net::

  eco: placed: added 42 delay cells, 223 buffers, 0 diodes, 0 others; resized 86, moved 65, removed 0; 416 of 57498 base cells touched (0.72%, budget 2299)
  eco: the global router took up 0 more nets, 0 of them clock nets
  [INFO ANT-0002] Found 8 net violations.
  eco: antenna diode ANTENNA_218 on the frozen clock net clk_tap_east_north_clock
  ...
  eco: extracted, slow: setup 0.083 ns, hold 0.160 ns, 10 pins over 0.800 ns (worst 1.281 at wire33309/A)
  eco: extracted, fast: setup 2.169 ns, hold 0.048 ns, no slew over its limit

The clock tap net was therefore not rerouted by the global router. The
detailed router's passes over the whole block left r37's three Metal5 shorts
over bank 0's stack as they were, and its rip-ups there are the likely cause
of the clock net's new wires; this was not traced.

The stage then stopped at its own guard, which compares each clock net's
pins with the base's::

  Error: eco.tcl, 494 eco: clock net clk_tap_east_north_clock was changed

The sign-off's frozen check
---------------------------

The database that the stage had saved after its last routing
(``opens.odb``, before its last setup round and the fillers) was copied as
the ECO's ``final.odb``, and ``signoff run signoff/zojila_sf_eco.toml --only
frozen`` read it against r37's base::

  PASS  frozen       8 of 8 items passed
    logic 0 changes, clock_tree 0 changes, ports 0 changes, pins 0 changes,
    pin_order 0 changes, outline 0 changes, layer/TopMetal1 0 changes, layer/TopVia1 0 changes

The sign-off's frozen clock tree (its cells, places and sinks) takes the
diode as no change. The stage's guard now compares each clock net's pins
without antenna diodes (commit 3bbfa12), and was tried on the two databases:
the tap net reads the same three pins in r37's base and in the trial's
database, where it holds four with the diode.

What this trial does not show
-----------------------------

The stage with the new guard was not run to its end here, and no full
sign-off of an ECO revision was run on r37's base, which itself fails the
sign-off (run r37). The release build r40 runs the changed stage on a new
base.
