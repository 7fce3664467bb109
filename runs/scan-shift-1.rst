scan-shift-1
============

The scan shift simulation (``scripts/scan_shift``) shifts a flush, a single
one and a 512-bit pattern through every chain at once in shift mode, and
compares each ``scan_out`` with its input delayed by the chain's traced
length. It ran in Icarus on the placed netlists (``repair.v``).

On the netlists of run place-both-1, chain 0 of the partition and chains 0,
2, 4 and 6 of the top failed::

   tfp_partition chain 0: 264 of 2166 bits wrong, the single one never arrives
   trace: 2 drivers on scan_out[0]

Synthesis had made the net named ``scan_out[0]`` the shared tie-low net of
the SRAMs' BIST pins. ``flow/scan.tcl`` moved the port onto its chain but left
the old net under the port's name, so the written netlist joined the tie cell
to the port again. The database itself was right. ``connect_output`` now
renames such a net.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Partition chains
     - Top chains
   * - place-both-1
     - 1 of 2 pass
     - 4 of 8 pass
   * - after the rename, by hand on copies
     - 2 of 2 pass
     - 8 of 8 pass
   * - after the rename, rebuilt by the flow (partition only)
     - 2 of 2 pass (43 s)
     - not run

Chain lengths: the partition's chains hold 1,606 and 1,604 flops with 2
lockup latches each, and the top's chains 2,329 to 2,337 flops with 5. The
bad input (``tests/cases/scan_lockup_in_reset.sh``, one lockup latch held in
reset) fails chain 1 as it should. The top's netlist rebuilt with the fix has
not been simulated.
