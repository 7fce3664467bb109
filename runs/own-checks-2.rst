own-checks-2
============

The flat clock check (``scripts/flat_timing/run.sh clocks``) again, after its
fix at commit 709761d, on the same inputs as run own-checks-1: the final
netlists of runs top-final-1 and partition-route-5 with sign-off's SPEF
(top from build/signoff-top-pre, partition from run partition-signoff-2).
Only the functional mode at the slow corner was run
(``FLAT_MODES=func FLAT_CORNERS=slow``), so the script itself reports the run
as partial and fails on that alone.

The fault
---------

Run own-checks-1 read 4.155 ns of clk_core skew. The script leaves a register
out of the sinks when its output passes a clock on, but it looked only at the
register's own output pin, and the clk_smp divider's output reaches the clock
network only through the sample clock's mux, on whose output clk_smp is
defined. So the divider, clocked at the hub at 1.017 ns, counted as a
clk_core sink. A query of the top alone on sign-off's parasitics gave the
top's other clk_core registers 3.955 to 4.523 ns, the partitions' pins 2.457
to 2.604 ns. The script now follows the register's output through up to
three gates to a pin where a clock is defined; a register that only feeds a
clock gate's enable stays a sink.

Result
------

::

   FAIL func slow clk_core skew 1.217 ns (at most 0.6)
   FAIL func slow clk_core insertion from port 5.172 ns (at most 5.1)
   PASS func slow clk_core insertion in u_partition_0 2.557 ns (at most 3.0)
   PASS func slow clk_smp skew 0.343 ns (at most 0.6)
   FAIL func slow clk_smp insertion from port 5.193 ns (at most 5.1)
   FAIL func slow smp/core crossing skew 1.201 ns (at most 0.6)

The top's registers (3.955 to 4.523 ns) stand before the partitions'
(4.578 to 5.172 ns): the top's tree was balanced to the partition's views,
which then put the partition's tree about 0.5 ns earlier than sign-off's
parasitics do. The views are now extracted as sign-off extracts (commit
2180cce), and the top's tree of run top-final-2 was balanced to them.

``make flat-clocks-bad-input`` (``tests/cases/flat_smp_delay.tcl``, a delay on
the clk_smp branch) still fails as it must::

   FAIL func slow clk_smp skew 2.706 ns (at most 0.6)
