Wakarusa-TFP interface
======================

This note gives what is seen at the ports and registers of ``tfp_top`` and
``tfp_partition``, fully enough to verify the block from it. Formats and the
fit arithmetic are in :doc:`specification`.

Block ports
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - 120 MHz core clock, and the test clock in shift mode
   * - ``clk_apb``
     - in
     - 1
     -
     - 25 MHz APB clock
   * - ``clk_ro``
     - in
     - 1
     -
     - 100 MHz readout clock
   * - ``rst_core_n``, ``rst_apb_n``, ``rst_ro_n``
     - in
     - 1 each
     - asynchronous assert
     - resets of the core and sample, APB and readout domains
   * - ``adc_data``
     - in
     - 192
     - ``clk_adc``
     - channel c in bits 12c+11 to 12c, unsigned
   * - ``adc_clk``
     - out
     - 1
     - ``clk_adc``
     - the sample clock, forwarded to the ADC array
   * - ``ro_data``
     - out
     - 64
     - ``clk_ro``
     - event word
   * - ``ro_valid``
     - out
     - 1
     - ``clk_ro``
     - ``ro_data`` holds an event
   * - ``ro_ready``
     - in
     - 1
     - ``clk_ro``
     - the serializer takes the event
   * - ``apb_paddr``
     - in
     - 12
     - ``clk_apb``
     - byte address, bits 1:0 ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``clk_apb``
     - APB4 control
   * - ``apb_pwdata``
     - in
     - 32
     - ``clk_apb``
     - write data
   * - ``apb_pstrb``
     - in
     - 4
     - ``clk_apb``
     - byte strobes, see below
   * - ``apb_pprot``
     - in
     - 3
     - ``clk_apb``
     - not used
   * - ``apb_prdata``
     - out
     - 32
     - ``clk_apb``
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - ``clk_apb``
     - transfer end and error
   * - ``sync_in``
     - in
     - 1
     - ``clk_core``
     - time-sync strobe, a rising edge sets the time origin, and a level
       high when ``rst_core_n`` is released counts as a rising edge
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - static, ``clk_scan``
     - low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - ``clk_scan``
     - scan chains 0 to 7; ``scan_out`` is low in the RTL

The ADC launches each sample on a rising edge of ``adc_clk``. The sample that
it launches after the *m*-th rising edge of ``adc_clk`` since ``rst_core_n``
rose has count *m* + 1 (the sample count ``n`` of :doc:`specification`).

Readout
~~~~~~~

An event is transferred on a ``clk_ro`` edge with ``ro_valid`` and
``ro_ready`` both high. ``ro_data`` and ``ro_valid`` are driven from
registers, and ``ro_data`` is stable while ``ro_valid`` is high and
``ro_ready`` is low. ``ro_valid`` never falls without a transfer, except by a
reset of the readout domain or a flush caused by ``rst_core_n`` (seen through
a synchronizer, on a ``clk_ro`` edge). ``ro_valid`` is low while
``rst_ro_n`` is low and during 3 ``clk_ro`` cycles after it rises.

APB
~~~

The slave is APB4 on ``clk_apb``. Accesses to registers held in the APB
domain end in the access phase's first cycle (``apb_pready`` high with
``apb_penable``). One whose setup falls before the release of ``rst_apb_n``
is complete ends in the first access cycle after the release, and a *core*
access starts its wait there. Accesses marked *core* below are carried to the
core domain by ``tfp_config_bridge`` and hold ``apb_pready`` low until the
core domain answers: about 12 ``clk_apb`` cycles, plus up to 20 ``clk_core`` cycles for a
loader access and 16 configuration-bus writes per partition for ``APPLY``.
Writes use ``apb_pstrb``: a byte lane with its strobe low keeps its old value.
Reads ignore it.

``apb_pslverr`` is asserted, with ``apb_pready``, when:

* the address is not in the map,
* a read-only register is written (the write has no effect),
* a *core* access is made while the core domain is in reset, or the core
  domain enters reset during the access, as the APB domain's synchronizer
  sees it,
* a loader write (``LOAD_WRITE``) targets a partition that is not idle or has
  a channel enabled, in which case nothing is written.

The core domain's reset is seen from the APB domain through a synchronizer,
so a core access in the first 3 ``clk_apb`` cycles after ``rst_core_n`` rises
can still end with ``apb_pslverr``. For the same reason an access that the
core domain has already answered ends as answered when the core reset comes
in its last two ``clk_apb`` cycles, and no design can do otherwise. A refused
``LOAD_WRITE`` that the core domain has answered still ends with
``apb_pslverr``.

``APPLY`` holds ``apb_pready`` low until its commit, so two applies never
overlap. Reads of write-only registers return 0 without error. They are
answered in the APB domain in the first access cycle, also while the core
domain is in reset.

Register map
~~~~~~~~~~~~

Addresses are byte addresses. Reset values are in hexadecimal.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 54460001
     - block identifier
   * - 0x004
     - ``ENABLE``
     - RW
     - 0
     - bits 15:0, channel enables
   * - 0x008
     - ``CONTROL``
     - RW
     - 8
     - bits 3:0 pretrigger (0 to 15 are accepted; fits stay inside tau's range
       only for the range that the specification's Fit engine section gives,
       4 to 7 with the model's template), bit 8 overlap subtraction enable
   * - 0x00C
     - ``APPLY``
     - WO, core
     - 0
     - any write moves the image to the core domain and the partitions
   * - 0x010
     - ``STATUS``
     - RO, core
     - F
     - bit k of bits 3:0 is high while partition k is idle, with no trigger
       arriving from the captures or queued, no fit and no result held in
       the partition (enabled channels without triggers are idle). Bits
       12:4 are the FIFO fill, the events written to the FIFO and not yet
       transferred on the readout port (0 to 256). Bit 16 is high once a
       core image has been applied since ``rst_core_n``, and ``rst_apb_n``
       leaves it.
   * - 0x014
     - ``TRIGGERS``
     - RO, core
     - 0
     - triggers fitted, all partitions, wraps at 2^32
   * - 0x018
     - ``DROPS``
     - RO, core
     - 0
     - triggers dropped in the partitions, wraps
   * - 0x01C
     - ``STALE``
     - RO, core
     - 0
     - results dropped in the merge as older than 2^15 samples
   * - 0x020
     - ``CORE_LOST``
     - RO, core
     - 0
     - events dropped by the FIFO write side on a readout reset
   * - 0x024
     - ``RO_LOST``
     - RO
     - 0
     - events dropped by the FIFO read side on a core reset (readout domain
       counter, held and qualified into the APB domain)
   * - 0x028
     - ``TIME_LOW``
     - RO, core
     - 0
     - bits 31:0 of the 48-bit counter
   * - 0x02C
     - ``TIME_HIGH``
     - RO, core
     - 0
     - bits 47:32 of the counter, from the same read as the last
       ``TIME_LOW``
   * - 0x030
     - ``ORIGIN_LOW``
     - RO, core
     - 0
     - bits 31:0 of the origin in force
   * - 0x034
     - ``ORIGIN_HIGH``
     - RO, core
     - 0
     - bits 47:32 of the origin in force
   * - 0x040
     - ``LOAD_ADDR``
     - RW
     - 0
     - bits 8:0 word address, bit 12 memory (0 template, 1 matrix), bits
       18:16 partition (0 to 3, 4 for all four)
   * - 0x044, 0x048
     - ``LOAD_DATA0``, ``LOAD_DATA1``
     - RW
     - 0
     - bits 31:0 and 63:32 of the word to write
   * - 0x04C
     - ``LOAD_WRITE``
     - WO, core
     - 0
     - any write stores ``LOAD_DATA1:LOAD_DATA0`` at ``LOAD_ADDR``
   * - 0x050
     - ``LOAD_READ``
     - WO, core
     - 0
     - any write reads the word at ``LOAD_ADDR`` (one partition) into
       ``LOAD_DATA1:LOAD_DATA0``
   * - 0x100 + 32c
     - ``BASELINE[c]``
     - RW
     - 0
     - bits 11:0
   * - 0x104 + 32c
     - ``THRESHOLD[c]``
     - RW
     - FFF
     - bits 11:0
   * - 0x108 + 32c
     - ``REARM[c]``
     - RW
     - 4
     - bits 7:0
   * - 0x10C + 32c
     - ``GAIN[c]``
     - RW
     - 1000
     - bits 15:0, 1.0 = 4096
   * - 0x110 + 32c
     - ``OFFSET[c]``
     - RW
     - 0
     - bits 15:0, signed energy offset
   * - 0x114 + 32c
     - ``TIME_OFFSET[c]``
     - RW
     - 0
     - bits 15:0, signed, 1/1024 sample
   * - 0x118 + 32c
     - ``WALK[c]``
     - RW
     - 0
     - bits 15:0

Unused bits read as 0. ``LOAD_WRITE`` with partition 4 writes the word in all
four partitions, and is refused unless all four are idle with their channels
disabled. The word address is 9 bits for the template and 6 bits for the
matrix (bits 8:6 ignored). ``LOAD_READ`` with partition 4 reads partition 0.

The register file is the image. It takes effect only on ``APPLY``: the bridge
captures the whole image in one ``clk_core`` cycle, writes every partition's
shadow registers, and sends the commit write to all four partitions in one
``clk_core`` cycle. Each partition commits at the next sample edge, so every
channel of the block, in all four partitions, switches on one sample edge. The
per-channel gain, offsets and walk coefficient take effect in the core domain 5
core cycles after the capture, once the capture has been held for 4 cycles
without an APB reset. The reset image in the core domain and in the partitions
has every channel disabled.

Outside resets and the disable sequence that follows ``rst_apb_n``, an
``APPLY`` takes a fixed number of ``clk_apb`` and ``clk_core`` cycles from its
setup edge to the commit write. The first sample on the new settings therefore
lies a fixed time after that edge, rounded up to a sample edge, and two
``APPLY`` transfers place it at delays that differ by less than one sample
period.

At the ports the commit shows as the first sample that the capture takes with
the new baseline, threshold, re-arm count and enables:

* in the triggers that the new settings decide,
* in the fit of a window that spans it, whose earlier samples carry the old
  baseline and later ones the new.

Collisions and order
~~~~~~~~~~~~~~~~~~~~

* Only one APB transfer is in flight at a time, so bridge requests never
  overlap.
* ``APPLY`` while fits run: the shadows of all four partitions change together
  at one sample edge. A running fit is not affected. A record that waits in
  the queue is fitted with the pretrigger and overlap enable in force at its
  handover to the engine. Correction values change between two events, never
  within one.
* ``sync_in`` and an event of the same count: the new origin is the counter
  value after the first sample edge that follows the ``clk_core`` edge at
  which ``sync_in`` is first sampled high, and an event
  uses it when its trigger count is equal to or later than that value.
* Results of equal count in two partitions leave in partition order, and of
  equal count in one partition in channel order.
* A loader access and a fit on one SRAM: the fit has priority, the loader is
  served within 20 core cycles. A loader write is refused unless the
  partition is idle with its channels disabled, so a fit never sees a mixed
  template.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk_core``, ``clk_smp``
     - in
     - 1 each
     -
     - core clock, and the sample clock with aligned rising edges
   * - ``rst_core_n``, ``rst_smp_n``
     - in
     - 1 each
     - synchronous release
     - resets of the core and sample logic, already synchronized
   * - ``adc_data``
     - in
     - 48
     - ``clk_smp``
     - local channel c in bits 12c+11 to 12c
   * - ``cfg_valid``, ``cfg_write``
     - in
     - 1 each
     - ``clk_core``
     - configuration request and its direction
   * - ``cfg_addr``
     - in
     - 12
     - ``clk_core``
     - 16-bit word address
   * - ``cfg_wdata``
     - in
     - 16
     - ``clk_core``
     - write data
   * - ``cfg_ready``
     - out
     - 1
     - ``clk_core``
     - request done, for one cycle
   * - ``cfg_rdata``
     - out
     - 16
     - ``clk_core``
     - read data, valid with ``cfg_ready``
   * - ``res_valid``, ``res_last``, ``res_data``
     - out
     - 1, 1, 16
     - ``clk_core``
     - result beat, last beat of a result
   * - ``res_ready``
     - in
     - 1
     - ``clk_core``
     - the top takes the beat
   * - ``res_horizon``
     - out
     - 16
     - ``clk_core``
     - oldest count that the partition can still send
   * - ``sts_drop``, ``sts_trigger``
     - out
     - 1 each
     - ``clk_core``
     - one-cycle pulse for each dropped and each fitted trigger
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - static, ``clk_scan``
     - as at the block
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - ``clk_scan``
     - chains 0 and 1, ``scan_out`` low in the RTL

Configuration bus
~~~~~~~~~~~~~~~~~

A request is ``cfg_valid`` high with ``cfg_write``, ``cfg_addr`` and
``cfg_wdata`` stable until ``cfg_ready`` is high for one cycle, after which
``cfg_valid`` may fall or start the next request in the following cycle.
``cfg_ready`` is low while ``rst_core_n`` is low. Shadow and status accesses
end within 2 cycles, SRAM accesses within 22.

.. list-table::
   :header-rows: 1

   * - Word address
     - Contents
   * - 0x000 to 0x7FF
     - template SRAM, word ``addr[10:2]``, 16-bit lane ``addr[1:0]``
   * - 0x800 to 0x8FF
     - matrix SRAM, word ``addr[7:2]``, 16-bit lane ``addr[1:0]``
   * - 0x900 + 4c
     - shadow baseline of local channel c, bits 11:0
   * - 0x901 + 4c
     - shadow threshold, bits 11:0
   * - 0x902 + 4c
     - shadow re-arm count, bits 7:0
   * - 0x910
     - shadow control: bits 3:0 channel enables, bits 7:4 pretrigger, bit 8
       overlap subtraction enable
   * - 0x911
     - commit (write): shadows take effect at the next sample edge
   * - 0x912
     - status (read): bit 0 idle, bits 4:1 active channel enables
   * - 0x913
     - trigger records dropped since reset (read, wraps at 2^16)

SRAM words are 64 bits, and the SRAMs take whole words only. A write to lanes
0 to 2 goes to a staging register. A write to lane 3 writes the staging
register's lanes 0 to 2 and the new lane 3 as one word. A read of lane 0 reads
the SRAM word into a read register, and reads of lanes 1 to 3 return that
register. Unmapped addresses read 0 and ignore writes. The shadow registers
reset to 0, so after a reset no channel is enabled.

Result beats
~~~~~~~~~~~~

A beat moves on a ``clk_core`` edge with ``res_valid`` and ``res_ready`` high.
A result is five beats, in this order:

.. list-table::
   :header-rows: 1

   * - Beat
     - ``res_data``
   * - 0
     - ``n_trig``
   * - 1
     - amplitude A
   * - 2
     - fitted time ``ft``
   * - 3
     - bits 15:0 of R
   * - 4 (``res_last``)
     - bits 15:14 local channel, bits 6:0 bits 22:16 of R

``res_valid`` and ``res_data`` are registered. Once ``res_valid`` is high it
stays high with ``res_data`` stable until the beat moves. The top may hold
``res_ready`` low for any time.
