--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -260,30 +260,50 @@
                                                  in the order above, bit 5 ``STALL_COUNT``);
                                                  reads as 0
 0x028    ``STALL_COUNT``       RO      core      15:0 stalled output cycles
+0x02C    ``REVISION``          RO      control   0x00000109 (15:8 major release 1, 7:0
+                                                 minor release 9, 31:16 zero)
 =======  ====================  ======  ========  =============================================
 
-The map is that of release 1.2. ``STALL_COUNT`` and bit 5 of ``COUNT_CLEAR``
-were added by ECO 1 in release 1.2. In releases 1.0 and 1.1, 0x028 is an
-unlisted address and bit 5 of ``COUNT_CLEAR`` is ignored. Accesses to 0x028
-are answered as listed in the following table.
-
-=================================  =========================  ==========================
-Access                             Releases 1.0 and 1.1       Release 1.2
-=================================  =========================  ==========================
-read of 0x028                      ``SLVERR``, read data 0    ``OKAY``, ``STALL_COUNT``
-                                                              in bits 15:0
-write to 0x028                     ``SLVERR``, changes        ``OKAY``, ignored
-                                   nothing
-write of 1 to ``COUNT_CLEAR``      ignored                    clears ``STALL_COUNT``
-bit 5
-=================================  =========================  ==========================
+The map is that of release 1.4. ``STALL_COUNT`` and bit 5 of ``COUNT_CLEAR``
+were added by ECO 1 in release 1.2, and ``REVISION`` by ECO 2 in release 1.4.
+Release 1.3 is a new layout of the logic of release 1.2 and has its map. In
+releases 1.0 and 1.1, 0x028 is an unlisted address and bit 5 of
+``COUNT_CLEAR`` is ignored. Up to release 1.3, 0x02C is an unlisted address.
+Accesses to 0x028 and 0x02C are answered as listed in the following table.
+
+=========================  ====================  ====================  ====================
+Access                     Releases 1.0, 1.1     Releases 1.2, 1.3     Release 1.4
+=========================  ====================  ====================  ====================
+read of 0x028              ``SLVERR``, read      ``OKAY``,             ``OKAY``,
+                           data 0                ``STALL_COUNT`` in    ``STALL_COUNT`` in
+                                                 bits 15:0             bits 15:0
+write to 0x028             ``SLVERR``, changes   ``OKAY``, ignored     ``OKAY``, ignored
+                           nothing
+write of 1 to              ignored               clears                clears
+``COUNT_CLEAR`` bit 5                            ``STALL_COUNT``       ``STALL_COUNT``
+read of 0x02C              ``SLVERR``, read      ``SLVERR``, read      ``OKAY``, 0x00000104
+                           data 0                data 0
+write to 0x02C             ``SLVERR``, changes   ``SLVERR``, changes   ``OKAY``, ignored
+                           nothing               nothing
+=========================  ====================  ====================  ====================
 
 ``ID`` is the same in every release, so software tells release 1.2 from
 1.0 and 1.1 by the response to a read of 0x028. ``OKAY`` means that
-``STALL_COUNT`` is present.
+``STALL_COUNT`` is present. A read of 0x02C answers ``SLVERR`` up to release
+1.3 and ``OKAY`` with the revision from release 1.4 on, so software that
+reads 0x02C first needs 0x028 only on ``SLVERR``. Releases 1.2 and 1.3
+answer alike. A later metal-only change sets the minor field again, to the
+minor number of its own release.
 
 Counters saturate at 0xFFFF. Every register and field resets to 0 except
-``ID``.
+``ID`` and ``REVISION``, which are constants and read the same after either
+reset.
+
+Releases 1.8 and 1.9 mend the table holds, the load stream, the order of a
+report and a load on one table, the schedule of a set below the power floor
+and ``STATUS`` busy (sections 4, 6 and 7.1). They answer accesses to 0x028
+and 0x02C as release 1.4 does, with 0x00000108 and 0x00000109 in
+``REVISION``.
 
 Every event bit, counter and ``STATUS`` bit changes within 16 ``core_clk``
 cycles of the beat, weight or write that causes it, counted from beat 3, or
