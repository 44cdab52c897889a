Slew and load of the ECO's own nets
===================================

The clean run at commit b6a843e failed sign-off's electrical check on one
net::

    wire6370/X  sky130_fd_sc_hd__clkbuf_1  224 fF (limit 81.5 fF)
    28 antenna diode pins on the same net  4.08 ns slew at ss (limit 1.5 ns)

The second ECO round's ``repair_design`` had split the 27 loads of the
port buffer ``input5561`` behind a ``clkbuf_1``. The round works on the
extracted wires of the database before it, and a net that the repair makes
has no extracted wire, so the new net read as a bare 27-pin load and the
weakest buffer passed. Its wire was about 200 fF once routed.

Fix
---

After its timing repair the ECO stage (``flow/ipp/eco.tcl``) lists the nets
of the cells that the round added or changed, holds every other net with
``set_dont_touch``, estimates the wires from placement and runs
``repair_design`` once more, with the same 15% margins, so that the round's
own nets are sized on estimated wires while the rest keep their extracted
ones.

In the clean run at commit 42d3d73 the first round repaired 264 nets of
its own this way and found three slew misses among them, which it resized.
The second round's 34 nets had none.
