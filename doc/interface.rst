Salmon-PAL interface
====================

This is what is seen at the ports and registers of ``salmon_pal``. The
function behind it, the east word formats and the schedule are in the
Salmon-PAL specification.

Ports
-----

==========================  =====  ===  ==========  ===============================
port                        width  dir  clock       meaning
==========================  =====  ===  ==========  ===============================
``core_clk``                1      in               1.0 GHz core clock
``reg_clk``                 1      in               100 MHz register clock,
                                                    asynchronous to ``core_clk``
``rst_core_n``              1      in   async       core reset, active low
``rst_reg_n``               1      in   async       register clock reset, active low
``west_hdr_valid``          1      in   core_clk    CU header valid
``west_hdr``                32     in   core_clk    bits 7:0 CU tag, bit 8 predictor
                                                    reset, bits 31:9 ignored
``west_pix_valid``          1      in   core_clk    group valid
``west_pix``                192    in   core_clk    original pixel ``p`` in bits
                                                    ``24p+23 .. 24p``, predicted
                                                    pixel ``p`` in ``96+24p+23 ..
                                                    96+24p``, each ``{R, G, B}``
``east_valid``              1      out  core_clk    east word valid
``east_data``               128    out  core_clk    east word
``east_side``               16     out  core_clk    bits 2:0 kind, 3 last, 11:4 tag
``reg_req``                 1      in   reg_clk     register request
``reg_write``               1      in   reg_clk     1 write, 0 read
``reg_addr``                12     in   reg_clk     byte address
``reg_wdata``               32     in   reg_clk     write data
``reg_ack``                 1      out  reg_clk     acknowledge
``reg_rdata``               32     out  reg_clk     read data, valid while ``reg_ack``
``test_mode``               1      in   static      test mode
``scan_en``                 1      in   test        scan shift enable
``scan_in``                 16     in   test        scan chain inputs
``scan_out``                16     out  test        scan chain outputs
==========================  =====  ===  ==========  ===============================

West and east traffic is valid-only, with no backpressure. The header is
presented in the same cycle as its CU's first group. The register port and
the test ports are described below.

The parameter ``COLUMNS`` is 8 in the delivered block. It may be set to 8
to 12 or 14, and any other value stops elaboration with a message, because
the single palette engine misses the schedule at 13, 15 and 16. The ports
are the same at every supported width. PALETTE_CAP and IDENT report it.

Register port
-------------

The requester drives ``reg_req``, ``reg_write``, ``reg_addr`` and
``reg_wdata`` from reg_clk and holds them while ``reg_req`` is high. The
handshake has four phases: ``reg_req`` rises, ``reg_ack`` rises, ``reg_req``
falls, ``reg_ack`` falls. ``reg_rdata`` is valid while ``reg_ack`` is high
after a read. A new request may be raised once ``reg_ack`` is low.
``reg_clk`` may stop between accesses, with ``reg_req`` and ``reg_ack`` low,
but runs while either reset is asserted and at its release.

With both resets released, ``reg_ack`` rises at most 8 reg_clk cycles after
the first reg_clk edge that sees ``reg_req`` high, and falls at most 2
reg_clk cycles after the first edge that sees ``reg_req`` low. Every access
is executed exactly once. The behaviour across a reset of either domain is
given in the specification, under Reset.

Registers
---------

Addresses are byte addresses. Reads of other addresses return zero, and
writes to them and to read-only registers are ignored. Bits outside the
listed fields read zero.

.. list-table::
   :header-rows: 1
   :widths: 8 16 6 12 58

   * - address
     - register
     - type
     - reset
     - fields
   * - 0x000
     - CONTROL
     - rw
     - 0x5
     - bit 0 palette enable, bit 1 palette force, bit 2 ACT enable
   * - 0x004
     - ERROR_LIMIT
     - rw
     - 8
     - bits 9:0 SAD error limit
   * - 0x008
     - PALETTE_CAP
     - rw
     - ``COLUMNS``
     - bits 4:0 palette cap; a write above ``COLUMNS`` stores ``COLUMNS``
   * - 0x00C
     - RATE_WEIGHTS
     - rw
     - 0x02181004
     - bits 7:0 run (4), 15:8 escape (16), 23:16 new color (24), 31:24 reuse (2)
   * - 0x010
     - STATUS
     - w1c
     - 0
     - bit 0 early header, bit 1 stray group, bit 2 short CU; sticky, a one written clears the bit
   * - 0x014
     - CU_COUNT
     - ro
     - 0
     - accepted headers since the core reset, wrapping
   * - 0x018
     - LAST_DECISION
     - ro
     - 0
     - bits 7:0 tag, 8 palette, 9 YCgCo, 10 short, 11 ``split32``, 15:12 ``split16``; loaded at the end of cycle 1,258 of each CU
   * - 0x01C
     - IDENT
     - ro
     - constant
     - bits 31:16 0x0501, 15:8 revision 0x01, 7:0 ``COLUMNS``

A west event in cycle k (cycle 384 of the CU for a short CU) sets its
STATUS bit and counts in CU_COUNT at the end of cycle k + 2, after any
clear of the bit served in that cycle, so a read executed from cycle k + 3
sees it. The rw registers read back the stored value. The registers of the CU
in progress are the shadows loaded at its header, so a write changes
nothing before the next accepted header.

Test ports
----------

``test_mode`` is held high for the whole of a scan test and low in
functional use. In test mode the reset synchronizers are bypassed and every
clock gate is open. ``scan_en`` selects shift, and the 16 chains run from
``scan_in[i]`` to ``scan_out[i]``. Outside test mode ``scan_out`` follows
the last register of each chain and carries no meaning.
