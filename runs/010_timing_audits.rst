================================================================================
Run 010: timing audits of the routed layout
================================================================================

1 Run
================================================================================

The sdc, constrained, exceptions and clocks checks share one timing audit,
which runs single-threaded for each mode at SS and had not finished within
the default hour in run 007. It was run alone on the routed layout of run
007 (the final layout of run 006), with ``patience = 3`` and its own output
folder::

    signoff run signoff/cfu.toml --only sdc,constrained,exceptions,clocks -j 4 --out build/signoff/audit

The machine was shared with layout and IR runs for most of its length.

2 Results
================================================================================

Every item of the four checks passed. Each check failed only on its row in
signoff/pending, under which nothing failed any more, and the rows were
removed. The checks are listed in the next table.

============ ============ ======= =============================================
Check        Items passed Time s  Main figures
============ ============ ======= =============================================
sdc          22 of 23     5,189   both modes read at 3 corners, clock periods
                                  at their targets, no unmatched limit
constrained  19 of 20     5,182   76,692 timed endpoints, none unconstrained,
                                  every crossing timed or bounded
exceptions   3 of 4       5,180   12 exceptions, each with a reason and each
                                  matching paths, 122 excepted endpoints
clocks       13 of 14     5,181   port skew 23.2 ps at SS against 44.5 ps,
                                  clock slew 29.0 ps against 60 ps
============ ============ ======= =============================================

The run took 86 minutes, so ``patience = 3`` (180 minutes) leaves room. The
one note reads::

    note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_reg_n

The two reset inputs are asserted asynchronously and bounded by
``set_max_delay`` to one core period, as the functional constraints state.

3 Not checked here
================================================================================

These checks judged the layout of run 007. The whole sign-off run on the
layout of run 009 repeats them (run 011).
