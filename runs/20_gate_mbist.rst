.. ----------------------------------------------------------------------------
.. 20_gate_mbist.rst  Memory test on the routed netlist, a fault per macro
.. ----------------------------------------------------------------------------

Run 20: memory test on the routed netlist
=========================================

The memory test was run in gate-level simulation on the routed netlist
``build/flow/11_final.v``, the netlist after the ECO of the layout that run
12 signed off (flow of commit 6535e52, RTL of commit 9f1145a, unchanged
since). The netlist ran with the kit's cell models as the other netlist
benches take them, the four macro models and the bench
``tb/mbist_gate_tb.sv``, in the four-state simulator without delays, from an
unknown state through both resets at their minimum length. The bench drives
the register port as a test engineer would: it writes ``CTRL`` with 0, waits
for ``STATUS`` bits 0 to 3, starts the test, checks that ``ERROR`` shows no
refusal, polls ``STATUS`` until done and reads pass, ``MBIST_FAIL`` and
``MBIST_CYCLES``. The design was compiled once and run 17 times, once with
good models and once with ``+sram_fault`` naming each macro instance in
turn::

    $ make mbist-gate
    macro               fail       expected   cycles  pass  result
    none                0000       0000       2563    1     ok, 2 s
    u_buffer_bank0      0001       0001       2563    0     ok, 2 s
    u_buffer_bank1      0002       0002       2563    0     ok, 1 s
    u_type_table        0004       0004       2563    0     ok, 1 s
    u_descriptor_l0w0   0008       0008       2563    0     ok, 2 s
    u_descriptor_l0w1   0010       0010       2563    0     ok, 1 s
    u_descriptor_l1w0   0020       0020       2563    0     ok, 1 s
    u_descriptor_l1w1   0040       0040       2563    0     ok, 1 s
    u_frame_ram         0080       0080       2563    0     ok, 1 s
    u_arena_bank0       0100       0100       2563    0     ok, 2 s
    u_arena_bank1       0200       0200       2563    0     ok, 1 s
    u_arena_bank2       0400       0400       2563    0     ok, 1 s
    u_arena_bank3       0800       0800       2563    0     ok, 1 s
    u_arena_bank4       1000       1000       2563    0     ok, 1 s
    u_arena_bank5       2000       2000       2563    0     ok, 1 s
    u_arena_bank6       4000       4000       2563    0     ok, 1 s
    u_arena_bank7       8000       8000       2563    0     ok, 1 s
    mbist gate: PASS, 17 of 17 runs gave the expected fail bits

Every fault set exactly its own macro's fail bit and cleared pass, and the
good run passed. Each run also checked that ``MBIST_CYCLES`` equals the
cycles in which the select register ``u_mbist.running`` was high, that the
select changed twice, and that no macro enable pin was high at the edge that
changed the select or at the next edge. The 17 runs took 22 s on 4 threads.

The first attempt stopped before the simulation. The cell model script had
no model for ``ICGx8DC`` and ``ICGx6p67DC``, the clock gates that the ECO's
repair had put into the routed netlist, because its pattern took only the
plain ICG cells. The four-state checks had so far run on the placed netlist,
which has none of them. The pattern now also takes the kit's DC variants,
which have the same pins and function.

The same runs were made on the RTL and the other two netlists of run 12. The
results are listed below.

================================  ============  ==============  =============
Design                            Runs passed   MBIST_CYCLES    Wall time
================================  ============  ==============  =============
RTL                               17 of 17      2,563           2 s
Synthesized netlist               17 of 17      2,563           16 s
Placed netlist                    17 of 17      2,563           18 s
Routed netlist after the ECO      17 of 17      2,563           22 s
================================  ============  ==============  =============

The length is 2,563 cycles against the specification's 8,000, and it is the
same on every level.

The check was seen to fail. ``make mbist-gate-bad`` runs a list with wrong
expectations on the routed netlist: bank 3 expected on the bit of bank 2,
and the name ``u_arena_bank``, which all eight arena banks hold, expected on
bank 0 alone. Both runs missed on the bits they read::

    u_arena_bank3       0800       0400       2563    0     miss (ERROR 3331.370 ns: MBIST_FAIL 0800, expected 0400), 2 s
    u_arena_bank        ff00       0100       2563    0     miss (ERROR 3331.370 ns: MBIST_FAIL ff00, expected 0100), 1 s
    mbist gate: FAIL, 2 of 2 runs missed the expected fail bits, logs in build/dft/mbist_gate_bad
    mbist gate: the bad list missed in 2 of 2 runs as it must

A missing netlist ends the target with "mbist gate: no netlist" and exit 1.
The check of the macro enables was seen to fire on a copy of the bench that
looked one edge later, where the first test operation stands::

    ERROR 206.100 ns: macro enables 0000 then ffff around the select change to 1

Not run or not checked: the simulation has no delays (no SDF), so the test
at 850 MHz, and the two-cycle path from the select to the multiplexers, rest
on static timing in mbist mode. The layout of run 12 was made with that
select path set false, before the two-cycle constraint. On a netlist the
multiplexers are merged into gates, so the enables are seen only at the macro
pins, and the functional side at the select change is checked on the RTL
alone. The only fault model is the models' own, an inverted bit 0 on every
read of one macro, one macro at a time. No run started from a random state
or held traffic around the test, and the sweep run of the main bench
(``+sram_fault_sweep_ns``) was not repeated on the routed netlist.
