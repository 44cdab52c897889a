Surviving mutants 22 and 92
===========================

The sign-off's mutant check on the base revision catches 29 of 30 mutants
drawn over all modules and 19 of 20 in control logic. Two survive, and
neither can be killed by a test, because neither changes what the block
sends. Both are proved equal to the original with ``make mutant-proof``,
which is not part of CI.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Draw
     - Change
     - Verdict
   * - 22
     - all
     - ``rtl/ipp_line_buffer.sv:241``: ``item_column[0]`` inverted in
       ``!item_column[0]``, in the logic of ``u_line_buffer.lb_corrected``
     - proved equal at the block's ports
   * - 92
     - control
     - ``rtl/ipp_convolution.sv:141``: ``u_convolution.product_frame_end`` is
       never reset
     - proved equal at the convolution's ports

Diagnosis
---------

Mutant 22 only acts on ``lb_corrected[2]``, the corrected count of
``u_lb2``. The original counts a column pair's word when the even pixel
reaches the gather stage, and the mutant counts the same word when the odd
pixel arrives. The word cannot change in between, because the next read is
issued with the odd pixel at the early stage and lands one clock after the
odd pixel reaches the gather stage. Both pixels of a pair also have the same
row, so the same row-in-frame bit. The mutant therefore makes every count of
the original, later by the spacing of the two pixels, and the trailer can
only differ if its copy of the counts falls between them. That copy is made
2W + 13 clocks after the frame's last pixel leaves the defect substitution,
11 clocks after the last generated pixel of row H+1. By then every pair of
the frame is complete, and the next frame cannot start before the gap of
2W + 128 clocks has passed.

Mutant 92 removes the asynchronous reset of ``product_frame_end``. Reset
holds ``operand_frame_end`` low, and in functional mode the synchronizer
keeps the internal reset asserted through at least two rising edges of
``clk``. The first of those edges loads the low value into
``product_frame_end``, so the register is clear when the reset is released,
as in the original. Only ``partial_frame_end`` reads it, and that register is
held in reset meanwhile.

Proofs
------

``scripts/mutant_proof.py`` reads the RTL with ``read_slang``, flattens the
unit, finds the cell that the sign-off names and applies the same change
with Yosys's ``mutate``, behind a control input. The change is the one in the
sign-off's mutated netlist: the reset input of the ``product_frame_end``
flop held inactive, and the inverted input of the ``!item_column[0]`` that
feeds bit 2 of ``lb_corrected``. After mapping to single-bit
cells, it copies every cell that the control reaches and shares the rest, so
both designs start each register outside the change's cone from the same
value. The harness starts in reset, toggles ``clk`` on every step of SBY's
``multiclock on`` model and asserts that every output of the original equals
the mutant's. After the first step ``rst_n`` is free, so resets in mid-traffic
and in any cycle of a transfer are covered. The SRAM macros are cut out with free read data. The kit's
clock gate and clock multiplexer take the models in
``tb/ipp_formal_cells.sv``, so the gated registers follow the latched enable.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Scope
     - Inputs
     - Tool and engine
     - Result
   * - 92
     - ``ipp_convolution`` behind ``ipp_reset_sync``, 7 cells copied
     - all free, ``test_mode`` of the synchronizer low
     - SBY, ``abc pdr``
     - proved, inductive invariant in frame 12, 0.08 s
   * - 22
     - ``ipp``, 683 cells copied
     - all free, ``test_mode`` and ``scan_en`` low
     - SBY, ``smtbmc z3``, k-induction, depth 12 steps (6 clocks)
     - proved, base case and induction pass, 9 min 39 s

A proof on the convolution's outputs is enough for mutant 92, because the
block sees the unit only through its ports, and the unit's ``rst_n`` is the
synchronizer's output in the block too. Mutant 22 needs the whole block,
because the timing of the trailer copy depends on the decoder's gap count,
the generated rows, the window and the convolution. Its induction rests on
the invariants in ``tb/ipp_line_count_invariants.sv``, which are proved
together with the outputs. They state that the counts differ exactly by the
pair still owed, that the pixels in flight follow each other in raster order,
that the decoder's gap count, the generated rows and the frame-end flag move
in step with the clocks since the last pixel, and that the trailer is copied
2W + 13 clocks after the last pixel.

``make mutant-proof-bad`` runs the same flow on a convolution mutant that
holds ``sum_frame_end`` at 0, so that the block never sends a trailer. It
passes only when the proof fails, and it did::

    summary: engine_0 (abc pdr) returned FAIL
    summary:   failed assertion ... harness.sv:83.5-83.66 step 14
    mutant_proof: sum_frame_end_lost: the mutant differs from the original

The invariants of mutant 22 were run once on a mutant that never counts the
corrections of ``u_lb2`` (``tests/cases/mutant_proof_bad/never_counted.json``,
with ``smtbmc yices``). Its difference needs a whole frame, so the base case
of 12 steps passes, and the induction fails on the count relation, as it
must::

    engine_0.induction: Temporal induction failed!
    failed assertion ... tb/ipp_line_count_invariants.sv:155.7-155.54
    mutant_proof: lb2_never_counted: no proof, SBY ended with ERROR

SBY reports ERROR rather than UNKNOWN here, because ``yosys-smtbmc`` stops on
a broken pipe after the failed step. The script takes any result but PASS as
no proof.

Sign-off before and after
-------------------------

The after run is ``signoff run signoff/ipp.toml --only bench,mutants --out
build/so_mutants -j 2`` at commit 27f4807, which adds the proofs and changes
no RTL or test. ``make mutant-proof`` passed at the same commit. Its mutant lines::

    all 96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent)
    control 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)
    note: survivor 22 (all): rtl/ipp_line_buffer.sv:241: ...
    note: survivor 92 (control): rtl/ipp_convolution.sv:141: ...

.. list-table::
   :header-rows: 1

   * - Run
     - Bench
     - All modules
     - Control logic
     - Survivors
   * - before, clean ``make signoff`` at b6a843e (``runs/signoff_clean.rst``)
     - 11 runs pass
     - 29 of 30, 96.7%
     - 19 of 20, 95%
     - 22, 92
   * - after, at 27f4807
     - 11 runs pass
     - 29 of 30, 96.7%
     - 19 of 20, 95%
     - 22, 92, both proved here

The sign-off's figures do not move, because no test and no RTL changed, and
its own proof of a mutant stops after about a minute on the whole block. Both
survivors stay in its list, and this record gives their proofs.

Limits
------

The proofs cover functional mode. In test mode the reset bypasses the
synchronizer, so a reset pulse while ``scan_clk`` is stopped would leave
``product_frame_end`` set in mutant 92. With ``scan_en`` high the window's
clock gate opens on every clock, and the frame-end flags then move without
their output marks, which the proof of mutant 22 excludes. Both cases belong
to scan test, where the flops are on the chains. The proof of mutant 22 is
for ``KERNEL_W`` = 5, the width of the frozen netlist, since the frame-end
timing in its invariants depends on the kernel width. The cell models are
the project's, not the PDK's.
