place-2: placement with the fixed scan stitching
================================================

The CI run of commit ``8ac88d8`` on a clean clone (``.ci/run`` with an empty ``HOME``, six
threads, 28 min 13 s in all), followed by ``make reports`` in the same build folder. It is the first
placement with the stitching that removes the buffered tie chains behind ``scan_out``
(``checks-1.rst``).

::

    corner check     worst (ps)      total (ps)
    ss     setup         74.7             0.0
    ss     hold         -80.3         -7124.7
    ff     setup        344.8             0.0
    ff     hold         -92.0        -12222.5
    Design area 14676 um^2 56% utilization.

    scan-check PASS: build/checks/3_place.v
    reset-check PASS: build/flow/1_synth.v
    reset-check PASS: build/checks/3_place.v

.. list-table::
   :header-rows: 1

   * - Figure
     - ``place-1``
     - ``place-2``
   * - Setup WNS at SS (ps)
     - +41.3
     - +74.7
   * - Placed cells
     - 56,990
     - 56,966
   * - SLVT share
     - 5.3%
     - 5.3%
   * - Utilization placed
     - 55.7%
     - 55.7%
   * - Scan shift through all nine chains
     - fails (constant on ``scan_out``)
     - passes

Removing 18 cells moved the placement enough to change the worst path's slack by 33 ps. The worst
path is still the forwarding select of ``u_accumulator_k1`` into the 64-bit add
(``place-2/worst_setup_ss.txt``). The thread count does not change the result: ``place-1`` gave
the same +41.3 ps at eight threads and at six.
