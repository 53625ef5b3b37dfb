signoff-0: first whole sign-off run
===================================

``signoff run signoff/ksip.toml`` at commit ``1b9f5f8``, four cores, before any clock tree or
routing existed. The run was made to find which checks already stand. ``signoff-0/summary.txt`` has
every check's line.

::

    PASS  coverage     3 of 3 items passed, 75 s
    ERROR gatesim      12 of 13 items passed, 205 s
            error final/build: files.odb: there is no file build/flow/6_final.odb
    PASS  mutants      4 of 4 items passed, 308 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: bench_limb_cycles=1536 bench_result_latency=17 synth_cells=59472
    SIGNOFF FAIL ksip (not signed off): 7 passed; failed: gatesim, equiv, rtl, structure, ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Line coverage
     - 97.9%
   * - Branch coverage
     - 98.3%
   * - Mutants caught
     - 90% of 30 over all modules, 100% of 20 in control logic
   * - Synthesized cells, logic cells, registers
     - 59,472, 54,326, 8,598
   * - ``bench_limb_cycles``, ``bench_result_latency``
     - 1,536, 17

Passed: lock, design, bench, coverage, mutants, size, goals. The gate-level runs on the synthesized
netlist passed from three random starts and from all ones (12 of 13 items). Every other check
stopped because ``build/flow/6_final.odb`` does not exist; each one is listed in ``signoff/pending``.
``record`` needs a whole run to write ``runs/signoff.csv`` and was not recorded.
