partition-cfg-1
===============

An RTL experiment for the partition's setup miss, with the reason that
run partition-signoff-3 gave: ``-3.2217 ns ... cfg_addr[0] (input port
clocked by clk_core) ... to u_config_port.cfg_rdata[2]``, 214 endpoints.
The change was made in a copy of the repository at commit 79a43d1 and was
not taken, so the RTL stays as frozen.

The change
----------

``tfp_config_port`` registered ``cfg_valid``, ``cfg_write``, ``cfg_addr``
and ``cfg_wdata`` where they enter, with reset, and its logic read the
registered copies. A register of ``cfg_ready`` kept a request from opening
again in the cycle after its ready, while the registered valid still shows
the request that ended; so every access took one core cycle more and
back-to-back requests stayed legal. The bench's wrap case starts at an
absolute count, which the slower configuration reached 65 counts too late
(``case starts at count 17000 but the count is already 16935``); its start
moved to 18,000 in ``model/generate_cases.py``, which keeps the timestamp's
wrap inside the run.

Tests run on the change: the twelve bench runs (all pass), and ``signoff
run --only lock,design,bench,coverage,mutants`` at both levels (5 of 5 pass
at each).

Layout and sign-off
-------------------

``make final-partition`` from synthesis, 25 minutes: global routing without
overflow, the route stage's own estimate -0.484 ns, detailed routing clean
after 3 iterations. ``signoff run --only
slack,electrical,antenna,routing,clocks,crossings,equiv``:

* setup ``-3.0072 ns ... u_config_port.cfg_addr_q[0]$_DFF_PN0_/Q to
  u_config_port.cfg_rdata[1]$_DFFE_PN0P_/D; 125 of 6756 endpoints miss``
  (214 before);
* recovery -0.317 ns from ``rst_core_n`` to 30 shadow registers, hold
  -0.102 ns at fast (46 endpoints), fanout 16 on the shadow registers'
  clock buffers, 16 slew and 6 capacitance pins, 7 antenna nets, two clock
  pins; routing, crossings and equivalence pass.

The path from the register is as long as it was from the pin: the
register's output drives 165 fF (1.03 ns), then a ``nand2_2`` on 285 fF
(1.66 ns), a ``buf_2`` on 471 fF, and the read multiplexer's gates in a
chain, each behind a ``buf_1`` or ``buf_2`` on 175 to 240 fF, about 1 ns
a stage: 10.9 ns from the clock pin to the D pin. The multiplexer's gates
stand far apart, beside the registers that they read, and the flow times
those wires at about half of sign-off's capacitance, so it leaves them on
weak buffers. The fault lies in the flow's estimates and the read
multiplexer's placement, not in the port's timing budget; the RTL change
does not mend it and is not taken.
