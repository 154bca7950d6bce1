.. ----------------------------------------------------------------------------
.. 13_gatesim.rst  Gate simulation on the committed bench
.. ----------------------------------------------------------------------------

Run 13: gate simulation again
=============================

In run 12 the netlist runs of test errors stopped in the case file, which the
bench sweep of commit 2180764 enlarged while that run was under way. The gate
simulation was run again alone, on the same synthesized and final netlists
and the committed bench and cases, on 6 jobs in 10.5 minutes::

    FAIL  gatesim      20 of 21 items passed, 628 s
          fail pending/*/test=errors: nothing fails under the pending row
          dser:gatesim:*/test=errors: remove the row

Every run passed on both netlists, from three random starts and from all
ones. The only failing item was the pending row itself, which was removed.
The whole sign-off has not been run again since, so its last verdict is that
of run 12 with this check now passing on its own.
