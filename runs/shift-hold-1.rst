shift-hold-1
============

A probe of the shift-mode hold repair at the top, on the final database of
release 1.1 (``final.odb`` of run top-final-9, which the patch stage of run
top-patch-2, trial 2, starts from), read by scratch OpenROAD scripts that
are not committed: the top's shift constraints, the patch stage's
extraction at the fast corner (``patch_fast.spef``), every clock
propagated, and ``find_timing_paths`` for the worst path to each endpoint
with a hold slack of 0.06 ns or less (the patch stage's margin).

The probe read the constraints before it propagated the clocks. The port
budgets stand at the registers' mean clock arrival as the constraints are
read, so there they stood at ideal clocks, and the probe listed input-port
endpoints with misses of 1.1 to 1.7 ns that sign-off and the patch stage
do not see. Those are the probe's own and are left out; only
register-to-register endpoints are counted below.

Endpoints within the margin
---------------------------

.. list-table::
   :header-rows: 1

   * - Launch
     - Capture
     - Endpoints
     - Worst (ns)
   * - ``u_apb_regs.walk``
     - ``u_config_bridge.image_walk``
     - 233
     - -0.023
   * - ``u_apb_regs.gain``
     - ``u_config_bridge.image_gain``
     - 222 and 16
     - -0.033 and -0.013
   * - ``u_apb_regs.time_offset``
     - ``u_config_bridge.image_time_offset``
     - 206
     - -0.030
   * - ``u_apb_regs.energy_offset``
     - ``u_config_bridge.image_energy_offset``
     - 202
     - -0.027
   * - ``u_apb_regs.load_data``
     - ``u_config_bridge.command_data``
     - 35
     - -0.097

So 879 of these endpoints are the bridge's configuration image and 35 its
command register (of the command register's 64 bits, 29 have more than the
margin). Run top-patch-2 had counted 923 and named them all
``command_data``; the name was wrong and is corrected in the README.

The worst image path
--------------------

``u_apb_regs.gain[180]`` to ``u_config_bridge.image_gain[180]``, a direct Q
to D connection, -0.033 ns (late and early arrivals at fast, in ns from
the ``clk_core`` port):

* Launch, early: root buffer 0.062, the APB test input's 11 balance
  buffers and its mux 0.862, two repeaters, the APB tree's root and the
  channel gate 1.360, ten levels of the gated channel tree 1.872 at the
  register's clock pin, 2.022 at D.
* Capture, late: root buffer 0.069, the ``clk_core`` register tree's
  balance chain (17 ``sg13g2_buf_4`` and one ``sg13g2_buf_8``, 1.1 ns)
  1.165, the tree's root and two levels 1.468, the image gate 1.570, ten
  levels of the image tree 2.113 at the register's clock pin.
* Uncertainty 0.050, clock reconvergence credit 0.007 (the root buffer
  only), hold time 0.102.

Both clock paths run about 1.8 to 2.1 ns apart from the root buffer, and
sign-off's 0.95 and 1.05 derates on them part the two clock pins by about
0.2 ns beyond their nominal difference (1.97 against 2.01 ns). The
command register's worst path has the same form, through the ungated APB
registers, whose branch carries the tree builder's nine delay buffers
(0.4 ns at fast) in place of the channel gate.

What a shared path could give
-----------------------------

The only path that both clocks could share in shift is ahead of the APB
test input: the ``clk_core`` register tree's balance chain, placed 650 um
north of the port beside its tree's root, while the APB mux stands beside
the port. The APB test clock needs 1.1 ns at fast from its mux pin to its
registers (the mux, the repeaters, the gate or the delay buffers, and the
tree), so a test input taken from that chain could share at most about
0.6 ns of it, less the wire back to the mux. With the derates' 10% of the
shared delay credited, the endpoints above would move by about 0.06 ns,
which leaves a large part of them inside the patch stage's margin. This is
reasoning from the probe's paths; no such tree was built. The clock
window in shift leaves no room to delay the APB registers against the
bridge instead: at slow they already span 4.749 to 4.975 ns in a block
window of 4.406 to 5.004 ns (run top-patch-2).
