Integration notes
=================

hornshark-fca is delivered as one hard block, ``hornshark_fca``, that sits
beside the delay-line calibration block of the timing generator in the
channel ASIC. This note gives what the chip needs to place, power, clock and
time it. Port timing and behaviour are in the interface description.

Outline and edges
-----------------

The block is an L. Its bounding box is a square, and the north-east quarter
of the box belongs to the calibration block, which must sit next to the
timing generator's pins. Nothing of ours is placed, routed or powered in that
quarter, so the chip may place the calibration block there and route over it
on TopMetal2 only.

==========  ========================================================================
Edge        Pins
==========  ========================================================================
West        ``fail_valid``, ``fail_mask``, ``fail_vector`` and ``fail_stop`` in site
            order with site 0 at the south, ``clk_cap`` and ``rst_cap_n`` at mid-height
South       ``drn_data``, ``drn_valid``, ``drn_ready`` and the forwarded ``clk_drn``
East        ``ts_gray``, ``clk_ts``, the register port, ``clk_reg`` and ``rst_reg_n``,
            on the lower arm
North       ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``, on the north arm
==========  ========================================================================

Signal pins are on Metal2 to Metal4. Signals use Metal1 to Metal5 inside the
block. The supply pins ``VDD`` and ``VSS`` are the vertical TopMetal1 straps,
and the chip's TopMetal2 grid lands on them. TopMetal2 is left entirely to the
chip.

Clocks
------

``clk_cap`` (120 MHz) is the timing generator's 960 MHz pin clock divided by
eight. The block divides it by two again for the drain and forwards the
divided clock on ``clk_drn`` to the result bridge, so the bridge captures
``drn_data`` and ``drn_valid`` on the forwarded clock and drives ``drn_ready``
back on it. ``clk_ts`` (100 MHz) and ``clk_reg`` (25 MHz) are asynchronous to
``clk_cap``. In the shift mode the scan clock enters on ``clk_cap`` and runs
all four trees.

Resets
------

``rst_cap_n`` resets capture and drain, and ``rst_reg_n`` the register port.
Both are asserted asynchronously and released inside the block through
synchronizers. ``clk_cap`` must run while ``rst_cap_n`` is low, for at least
16 ``clk_cap`` cycles. ``rst_reg_n`` must be low for at least three
``clk_reg`` cycles.

Hand-off views
--------------

``make handoff`` writes the hand-off into ``build/handoff``: the GDS, the LEF
abstract, a Liberty timing model and a SPEF for the slow, typical and fast
corners, the final netlist, and the SDC of both modes. Each corner's model is
written in an OpenROAD session of its own from its own extracted parasitics,
and without the SDC's port drivers, which the model would otherwise count into
every arc. The views come from the final routed database, which does not exist
yet. The script has been run only on a placed database, without parasitics.
