mutants-1: first mutant runs
============================

The first mutant run on the passing bench could not start::

    error run: with no mutant on, run test=gaps,seed=3 of ksip_tb does not pass on the RTL as Yosys reads it

The mutant flow had read the two macro models through Yosys and flattened their arrays into the
design, and in the same runs single equivalence proofs grew past 40 GB of memory and were stopped.
Both models are now kept out of mutation (``[[mutants.keep]]``). The baseline then passes, and the
proofs stay small.

The next run caught 25 of 30 mutants over all modules, one short of the bar, and 20 of 20 in
control logic. Two of the five survivors were answered by better tests:

- A mutant that disabled the key FIFO's bypass only moved key pairs two edges later, inside the
  interface specification's allowance. The specification now gives the exact figure for a slice that
  has held no key pair for eight edges (held from ``k+2``), and the ``keys`` run checks it.
- A mutant that held the reset synchronizer's bypass in reset showed only in test mode. The
  ``resets`` run now ends with a test-mode phase.

Run ``build/mutants_run`` at commit ``40a5fe6``::

    PASS  mutants      4 of 4 items passed, 179 s

27 of 30 and 20 of 20 were caught. The three survivors are described in the verification notes.
