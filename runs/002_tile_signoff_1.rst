Run 002: first whole sign-off of the tile
=========================================

``signoff run`` on the tile of run 001 (flow of commit 406eac9, eight
threads, 68 minutes, the kit's extra DRC rules included). The synthesized
netlist had been rebuilt from newer RTL while the run went on, so the checks
that read it (size, equivalence, gate simulation of the synthesized netlist)
could not run, and the rtl check compared the older layout with the newer
RTL.

==================  ===========  =========================================
check               verdict      figure or cause
==================  ===========  =========================================
slack               pass         setup +0.050 ns (slow), hold +0.099 ns
                                 (fast), both modes, three corners
clocks              pass         skew 0.21 ns, latency 1.98 ns
routing, drc, lvs   pass         0 router markers, 0 DRC markers with the
                                 extra rules
grid, ir, power     pass         164 mW, 0.057% static drop
coverage            pass         90% of lines and branches or more
electrical          fail         14 ``scan_in`` ports meet a scan flop with
                                 no buffer
structure           fail         ``wb_out_sel[3]`` is a constant output
crossings           fail         the snapshots' entry named
                                 ``u_settings.snap_*``, the registers are
                                 ``snapshot_*``
mutants             fail         22 of 30 caught (73%, at least 85)
rtl                 fail         the layout is older than the RTL
size, equiv         error        no synthesized netlist during the run
record              error        no row in ``runs/signoff.csv`` yet
==================  ===========  =========================================

Some lines of the report::

    PASS  slack        39 of 39 items passed, 344 s
    PASS  drc          3 of 3 items passed, 4041 s
    FAIL  electrical   18 of 19 items passed, 337 s
            fail port_buffers: 14 ports meet logic with no buffer or pad between: scan_in[0], ...
    FAIL  crossings    5 of 7 items passed, 208 s
            fail qualified/u_settings.snap_*: matches no crossing that an earlier entry has not taken
    FAIL  mutants      1 of 2 items passed, 2039 s
            fail all: 73.333 % (at least 85), 22 of 30 caught (2 others proved equivalent)

Fixes that followed
-------------------

- The crossing entry names ``u_settings.snapshot_*``, and ``wb_out_sel[3]``
  is allowed as a constant output with its reason.
- The chains' input ports get a buffer after stitching.
- Two more bench checks (test mode's reset bypass, repeated handshake
  commands) and the ``creep`` run answer the survivors that a port can show.
  Of the rest, a sum bit above any reachable value, a saturation bound that
  no table reaches, the clock gate's enable and the FP adder's infinity
  handling cannot be reached from the ports.
- The kit's extra rules passed here and are left out of later runs, which
  check the main rules as a release does, because they run on one core.
