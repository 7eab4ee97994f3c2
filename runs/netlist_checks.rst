netlist_checks
==============

The project's own simulations of the routed netlist, as ``make signoff``
ran them in the release run (``release_1_0``, commit 34276c9, from a fresh
clone with an empty build folder). Each runs ``build/flow/final.v`` with
the kit's cell models (timing left out) and the testbench's fakeram
models.

Scan shift
----------

``tests/netlist/scan_shift_tb.sv`` holds test mode and ``scan_en``, shifts
256 bits of a pattern through every chain of the scan chain definition
and compares each bit at ``scan_out`` with the definition's length and
inversion.

.. code-block:: text

   chain  0 length  865 inverting 1 bits 256 PASS
   ...
   chain 12 length  865 inverting 1 bits 256 PASS
   chain 13 length  864 inverting 0 bits 256 PASS
   chain 14 length  864 inverting 0 bits 256 PASS
   chain 15 length  864 inverting 0 bits 256 PASS
   SCAN SHIFT PASS: 16 chains

The bench gives each chain's depth in shift cycles, 865 for thirteen
chains and 864 for three, as the scan chain definition of the release run
lists them.

Memory BIST through the TAP
---------------------------

``tests/netlist/mbist_tb.sv`` drives the TAP as the BIST and TAP usage
note describes, polls MBIST_STATUS until done and checks every field.
The second run replaces the model of ``u_win_l1_b2`` with one that holds
a stuck bit (``tests/cases/faulty_macros.v``) and expects exactly that
macro's fail bit.

.. code-block:: text

   mbist: status a045000 after 5 polls: fail 000 done 1 running 0 passed 1 cycles 2564
   MBIST PASS: fail bits 000000000000 in 2564 core cycles
   mbist: status a041040 after 5 polls: fail 040 done 1 running 0 passed 0 cycles 2564
   MBIST PASS: fail bits 000001000000 in 2564 core cycles

=====================  ====================  =========================
figure                 sound macros          fault in ``u_win_l1_b2``
=====================  ====================  =========================
BIST cycles            2,564 (limit 4,000)   2,564
done, pass             1, 1                  1, 0
fail bits              none                  bit 6 (``u_win_l1_b2``)
other eleven macros    pass                  pass
=====================  ====================  =========================

Four-state reset
----------------

``tests/netlist/reset_x_tb.sv`` starts every flop at x and checks that no
control output is unknown after 8 cycles of reset in each domain, on the
RTL and on the netlist. Both pass.

Timing is not simulated in any of the three. The netlist's timing is
sign-off's.
