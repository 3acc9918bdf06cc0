Planted faults
==============

CI plants faults in copies of the design and fails unless the project's own checks
catch every one of them. A fault is a single changed line of the RTL, of the pin
constraints or of the synthesis script. The lines and their faults are drawn at random by
``scripts/mutants.py`` and kept in ``tests/mutants.tsv``, which is committed before the
faults are first run. A fault that survives shows that a check is weaker than it looks,
so it stays in the table and CI keeps failing until the check is made to catch it.

Running the table
-----------------

``python3 scripts/mutants.py run --jobs 4`` copies the tree once per live row into
``build/mutants/<id>/``, plants the row's fault there, and runs the row's check command
in the copy. The copy holds every file that git tracks or would track (untracked files
that are not ignored are included, so a working tree is judged as it would be
committed). Each distinct check command also runs once on an unplanted copy
(``build/mutants/clean<n>/``), because a check that already fails without the fault
proves nothing about it. Every check writes ``check.log`` in its copy.

The command prints one line per row and exits with status 1 if any live row ends in
anything but ``caught``:

===================== =====================================================================
Result                Meaning
===================== =====================================================================
caught                the check exits non-zero on the planted copy and passes unplanted
SURVIVED              the check passes with the fault in place
CHECK FAILS UNPLANTED the check also fails on the unplanted copy, so the row is not judged
TIMED OUT             the check ran past ``--timeout`` seconds (1,500 by default)
NOT PLANTED           the row's line cannot be found, see below
DOES NOT BUILD        the planted RTL copy fails the Verilator lint of ``make lint``
equivalent, not run   the row is marked equivalent and its reason is given below
===================== =====================================================================

``python3 scripts/mutants.py apply ID DIR`` plants one row into a fresh copy at ``DIR``
for debugging, and ``python3 scripts/mutants.py locate`` shows where every row lands in
the working tree without running anything.

Operators
---------

The list is fixed. A row names its operator, and the draw picks among those that apply
to the chosen line.

===================== ============ ===========================================================
Operator              Files        Fault
===================== ============ ===========================================================
relational_flip       RTL, flow    ``<`` and ``>=`` swapped, ``>`` and ``<=`` swapped, in a
                                   condition or on the right of an assignment
equality_flip         RTL, flow    ``==`` and ``!=`` swapped
logical_swap          RTL, flow    ``&&`` and ``||`` swapped
constant_off_by_one   RTL, flow    a literal plus one, or minus one when it is already the
                                   largest value of its width (ranges and sizes excluded)
condition_inverted    RTL          ``if (c)`` becomes ``if (!(c))``
reset_value_dropped   RTL          an assignment in the branch of an ``if`` on a reset signal
                                   (a name containing ``rst`` or ``reset``) is removed
pin_other_bank        constraints  a ``LOCATE`` moved to an unused pin of another bank
io_standard_changed   constraints  ``LVCMOS25`` and ``LVCMOS33`` swapped (``LVCMOS18`` becomes
                                   ``LVCMOS25``)
frequency_halved      constraints  a ``FREQUENCY`` constraint halved
option_dropped        flow         a flag option of a tool command removed (one that takes
                                   no value)
list_item_dropped     flow         one word removed from a braced Tcl list
===================== ============ ===========================================================

The RTL pool is every file of ``rtl/files.f`` whose unit has a testbench. The
constraints are ``constraints/cac.lpf`` and the flow settings are ``scripts/synth.tcl``.

Checks
------

The check of a row is chosen by its file when it is drawn, and it is a plain command
run from the root of the copy:

============================ ===============================================================
File                         Check
============================ ===============================================================
``rtl/<unit>/``              ``make tb-<unit>``, with ``rtl/common/`` under the host
                             testbench and ``rtl/cac_pkg.sv`` under the core testbench
reset_value_dropped rows     the unit's testbench, then ``make -C tb/fourstate test``
``constraints/cac.lpf``      ``make pins``
``scripts/synth.tcl``        ``make pack``
============================ ===============================================================

Verilator starts every register at zero, so a dropped reset value of zero is invisible
to the Verilator testbenches unless a case writes the register before a reset. The
four-state run in Icarus sees it as X, which is why those rows run both.

Drawing rows
------------

``python3 scripts/mutants.py draw --count N --seed S [--units core,host,constraints,flow]``
appends ``N`` rows and never rewrites the rows already there. Without ``--units`` the
pool is every unit with a ``tb/<unit>/Makefile`` plus the constraints and the flow. When
the table has no live row in the constraints or the flow yet, the first row of the draw
comes from them. A line is drawn first, then one of the operators that apply to it, then
one of the places on the line where it applies. Every RTL candidate is linted with
Verilator, as ``make lint`` does, and a candidate that does not build is skipped before it
reaches the table.

Table format
------------

``tests/mutants.tsv`` is tab-separated with a header line, and lines that start with
``#`` are comments. Text fields hold the line with its comment removed and its white
space collapsed to single spaces, so that indentation and comments can change freely.

========== ===================================================================================
Column     Content
========== ===================================================================================
id         ``m`` and a three-digit number, in draw order
state      ``live`` or ``equivalent``
seed       seed of the draw that made the row
file       path of the file at the draw
scope      enclosing module for RTL, nearest comment heading for constraints and flow
before     nearest code line above
line       the original line
after      nearest code line below
operator   one of the operators above
site       which of the operator's places on the line, counted from the left from 0
mutated    the line with the fault
check      command that must exit non-zero with the fault in place
========== ===================================================================================

Finding a line again
--------------------

A row finds its line by the text in ``line``. When the text occurs more than once, the
occurrence whose neighbours and scope match the row wins, and a tie stops the run. When
the file no longer has the line, the other files of the same kind are searched, so a
line that moved to another file keeps its fault. When the text is nowhere, the run
takes the most similar line of the same scope that still has the operator's site
(similarity at least 0.8, and clearly ahead of the next one), plants the same fault
there and prints a note. The row should then be edited to hold the new text. If no line
qualifies, the row is reported as not planted and the run fails.

Rules
-----

Rows are only ever appended, by the draw. A row leaves the table only when its fault no
longer builds or the logic of its line was deleted, and the change that removes it says
which. When a line is renamed, moved or rewritten, the row's ``line``, ``before`` and
``after`` are updated and the fault follows it.

A fault that survives is a finding against its check. The row stays live and CI fails
until the check catches it. A new row is drawn as well, so the table keeps at least
three live rows that are caught.

A fault that is shown to be equivalent (no input can tell it from the original design)
stays in the table with state ``equivalent`` and its reason below, and a new row is
drawn to replace it.

Equivalent rows
---------------

===== ==============================================================================
Row   Reason
===== ==============================================================================
m002  ``core_ram`` of the signature table with ``DEPTH`` 4,097 instead of 4,096. The
      module sizes its address ports as ``$clog2(DEPTH)``, which becomes 13 bits, but
      every address connected to it (``sweep_index``, ``read_bucket`` and the bucket
      index of the write) is 12 bits wide and is zero-extended. Word 4,096 is never
      written or read, and words 0 to 4,095 behave as before. This was argued from the
      source and not proved with an equivalence checker.
===== ==============================================================================
