checks-1: scan shift and four-state reset simulations
=====================================================

The two simulations of our own were first run on the netlists of ``synth-1`` and ``place-1``
(``make scan-check``, ``make reset-check``), with the chain trace and the benches at commit
``8ac88d8``.

Reset
-----

Both netlists start with every flop unknown, take both resets low for the 32 ns minimum and are
released at edge ``r`` = 32. Both pass: ``key_ready`` rises at ``r+2`` and ``digit_ready`` at
``r+259``, within the interface's ``r+257`` to ``r+264``, and no control output is unknown at any
edge after reset. The register reads after reset give GEOMETRY 0x000801FF, STATUS 0 and invalid
prime entries. A scratch netlist with the geometry clock gate's enable tied low (review finding R3)
fails with GEOMETRY reading ``0Xxxxxxx``, and one with the ``reg_ack`` flop's reset removed fails
with 1,275 errors.

Scan
----

The trace found nine chains that match the stitching report (seven of 1,065 flops, one of 1,060 and
one of 83, 8,598 in all, each inverting once per flop), but failed::

    two drivers on scan_out[0] ... scan_out[8]

and the shift simulation read X on every ``scan_out`` wherever a 1 was expected. In the placed
database, buffer ``_105212_``, fed by a TIELO cell, still drove a net named ``scan_out[8]`` with no
port and no load, and likewise for the other eight ports. The RTL ties ``scan_out`` low, synthesis
put a buffer between the tie cell and the port, and the stitching script removed only a tie cell
sitting directly on the port's old net. ``write_verilog`` then named the dangling net after the
port, which put a constant on every chain output of the netlist.

The stitching now removes the whole chain of drivers back to a net that still has a load. On the
floorplan database of ``place-1`` it removes the nine buffers and nine tie cells (153 tie cells
before, 144 after), and no net keeps a second driver. A scratch copy of the old netlist without the
nine buffers shifts all nine chains with no error (3 min 7 s in Icarus). A scratch netlist with two
SI pins swapped fails the trace, and one with a scan enable tied low fails the simulation on that
chain (65 of 65 bits wrong).

The databases of ``place-1`` and of the clock tree and routing trial started from it still carry
the old defect. The CI run after this change places the design again with the fixed stitching.
