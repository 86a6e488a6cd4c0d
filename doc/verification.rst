.. ===========================================================================
.. verification.rst  Verification methods and their records
.. ===========================================================================

============
Verification
============

1  Planted Faults
=================

1.1  Method
-----------

CI plants faults in copies of the design and its constraints and fails
unless the project's own checks catch every one. The faults are listed in
``tests/mutations.tsv``, which ``scripts/mutate.py draw`` fills and
``tests/test_mutations.py`` runs. The table is committed before any run.

Each fault changes exactly one line. The draw takes a line at random from
the files it may change, then an operator from those that apply to the line,
then one of the forms that operator gives. Row ``n`` uses its own generator
seeded by the table seed and ``n``, so a later draw appends rows without
changing those already drawn. RTL rows come from the units that have a unit
test (``rtl/pfb``, ``rtl/imgcorr``, ``rtl/power``, ``rtl/fft``, ``rtl/capture``
and the four register path files of ``rtl/ctl``). Constraint rows come from
``constraints/ocm.lpf`` and the ``DEVICE`` line of the Makefile. Only files
tracked by git are drawn from. Lines with a ``for`` header, a string, a
preprocessor directive or an ``ifndef SYNTHESIS`` block are never drawn.

The operators are given in the following table.

=============  ===========  ================================================
Operator       Applies to   Change
=============  ===========  ================================================
SV-COND        RTL          ``if (c)`` becomes ``if (!(c))``
SV-REL         RTL          ``<`` and ``<=``, ``>`` and ``>=`` swapped
                            (a ``<=`` outside parentheses is an assignment
                            and is left alone)
SV-ADD         RTL          binary ``+`` becomes ``-``
SV-CONST       RTL          a value literal off by one, within its size
                            (literals inside brackets are not values)
SV-HOLD        RTL          a non-blocking assignment keeps its old value
SV-CAT         RTL          two neighbours of a concatenation swapped
SV-LOGIC       RTL          ``&&`` and ``||`` swapped
LPF-BALL       LPF          a port moved to a free ball of its bank
LPF-TYPE       LPF          IO_TYPE changed to another standard
LPF-FREQ       LPF          a FREQUENCY line deleted
FLOW-DEVICE    Makefile     one device option changed (size, package or
                            speed grade)
=============  ===========  ================================================

1.2  Table
----------

The header of the table holds the seed (``# seed: N``). Every row has the
columns below, separated by tabs. A tab or backslash inside a text field is
written ``\t`` or ``\\``.

==========  ==================================================================
Column      Content
==========  ==================================================================
row         row number, rising, never reused
file        path of the changed file in the repository
line        line number, counted from 1
operator    operator name from section 1.1
status      ``active``, or ``equivalent`` for a fault shown to change no
            behaviour
original    exact text of the line when drawn
mutated     exact text of the line with the fault (empty for a deleted line)
note        for an equivalent row, the reason it is equivalent
==========  ==================================================================

At least three rows must be active, and at least one of them must be in the
constraints or flow settings. Rows are added only by ``draw``. A row is
removed by hand only when its copy does not build or its line is gone, and
another is then drawn. An equivalent row stays in the table with its reason,
is not run, and another is drawn in its place.

1.3  Checks
-----------

Every active row runs in its own copy of the tracked files under
``build/mutations/row<n>``. The row fails as ``line gone`` when the recorded
text is not at its line. An RTL copy must still compile in Icarus and
Verilator, or the row fails as ``no build``. The checks below then run in
the copy, and a row is caught when at least one of them fails.

==============  ============================================================
Check           Pass condition
==============  ============================================================
lint            ``verilator --lint-only -Wall`` of the unit prints nothing
test            the unit's pytest file passes (stopped at the first failure)
pins            ``scripts/check_pins.py`` reports no fault against the
                port-only netlist that ``tests/test_pins.py`` builds
pack            ``nextpnr-ecp5 --pack-only`` with the Makefile's device
                options gives no warning or error
pin_table       ``scripts/pin_table.py`` reproduces ``doc/pins.rst``
==============  ============================================================

RTL rows run lint and the test of their unit. Constraint and flow rows run
pins, pack and pin_table. The same checks also run on an unmutated copy
(``build/mutations/baseline``), and a catch counts only when that copy
passes. Rows and baseline checks run in parallel on all cores but one.

The unit test of a mutated copy is stopped at 2.5 times the time that the
unmutated copy took for the same test in the same run, and never before
240 s. A row that starts before that time is known runs until it is known.
The unmutated copy itself is stopped after 900 s, which fails every row of
its unit as ``baseline fails``. A stopped test counts as failing, and the
time-out is credited as a catch only when the unmutated copy finished in
under half the row's limit. Otherwise the row ends as ``time-out`` and
fails. The factor of 2.5 makes the condition hold for every unit whose
unmutated test passes, so a fault that hangs a simulation is always caught
and never passes. The limits for the slowest units are given in the
following table.

=====================  ===================  ================
Unit test              Unmutated            Row limit
=====================  ===================  ================
``test_unit_capture``  113 to 129 s         283 to 323 s
any under 96 s         under 96 s           240 s
=====================  ===================  ================

Because the limit follows the unmutated time measured beside the rows, a
loaded machine lengthens both together.

1.4  Results
------------

Each row ends with one of the following verdicts. Only ``caught`` passes.

===============  ==========================================================
Verdict          Meaning
===============  ==========================================================
caught           at least one check fails on the fault
missed           every check passes on the fault
line gone        the recorded text is no longer at its line
no build         the mutated copy does not compile
baseline fails   a check of the row fails without the fault
time-out         a test timed out and the baseline was too slow to judge
===============  ==========================================================

The runner writes the verdicts and check times to
``build/mutations/results.json`` and the log of every check to
``build/mutations/logs``. ``tests/test_mutations.py`` also runs the runner
on rows of its own, to show that an unchanged line is reported as
missed, a deleted clock frequency is caught, and a moved line and a broken
build are reported as such. It also shows that a hung command is stopped
once its limit becomes known, and that a time-out of the capture test at
its own limit is credited as a catch.

2  Top-Level Time Limits
========================

Every top-level case has a limit of simulated time (``LIMIT_US``). The
testbench stops a case whose script has not ended by then and reports it
as unfinished, which fails the case. The simulator process is also given a
CPU-time limit by the kernel (``RLIMIT_CPU``) of 120 s plus 1 s for every
5 us of ``LIMIT_US``, and a case that reaches it fails. The limit is set by
the launcher that every simulation of the tests goes through
(``run`` in ``tests/rtlsim.py``), which also parses the simulator output
and registers the coverage data file of the run. The cases run at 25
to 30 us of board time per CPU second with both ADCs running and at about
63 us with both stopped, so the CPU-time limit is at least five times what a
case needs. A simulation caught in a loop that takes no simulated time
never reaches ``LIMIT_US`` and is ended by the CPU-time limit. Wall time is
bounded only at ten times the CPU-time limit, for a process that gets no
CPU at all, so a machine loaded beyond its cores slows a case without
failing it.

``tests/test_top_limits.py`` shows each rule on a case of its own, as given
in the following table.

=================  ===============================================  ==========
Case               Run                                              Outcome
=================  ===============================================  ==========
``limits_spin``    the script enters a loop that takes no           fails on
                   simulated time, CPU-time limit 20 s              CPU time
``limits_stall``   the script waits 500 us, ``LIMIT_US`` 60         fails as
                                                                    unfinished
``limits_paused``  the simulator is stopped for 45 s by SIGSTOP,    passes
                   CPU-time limit 30 s
=================  ===============================================  ==========

The same file runs the launcher on shell scripts that stand in for a
simulator. A script that spins fails on a CPU-time limit of 2 s, and one
that sleeps fails on the wall-clock bound, after 10 s with a CPU-time limit
of 1 s and after 2 s without one. A clean script passes, and an error
line, a stray line, a missing done line or a nonzero exit each fail.

Unit-level simulations are launched without a CPU-time limit. They, the
Verilator build of the top level and each test file under
``scripts/run_tests.py`` keep their wall-clock limits of 300 s, 900 s and
1,800 s.
