IR drop at the chip's feed points
=================================

Sign-off fed each supply net over the whole length of every TopMetal1 stripe
when ``[power]`` named no sources, so the drop of run ``flow_frozen_rtl``
(0.17% on VDD) was fed more evenly than the chip will feed it. The chip's
TopMetal2 straps cross the block's TopMetal1 stripes, and the block is fed only
at those crossings.

The integration notes assume horizontal TopMetal2 straps at a pitch of 200 µm
a net, VDD straps at y = 100 + 200k µm and VSS straps at y = 200 + 200k µm.
``scripts/ir_sources.py`` writes one feed point where each strap crosses each
stripe of its net (376 for VDD on 47 stripes, 384 for VSS on 48 stripes) into
``[power] sources`` of ``signoff/adwa_acq.toml``. ``make ir-sources`` checks
that the configuration holds exactly those points, and ``make ir-sources-bad``
shows it failing on a copy with one point moved by 10 µm.

Sign-off's ``power`` and ``ir`` items ran with these sources on the routed
database of run ``clean_checkout`` (commit ``7b445fc``), at the workload's
power (``--only power,ir``, output folder ``build/signoff/ir_feed`` of that
checkout):

.. code-block:: text

   PASS  ir           2 of 2 items passed, 814 s
         note: static, with ideal supplies: VSS at the 384 points of power.sources;
         VDD at the 376 points of power.sources
   drop/VSS  0.089083 % (at most 3), 1.07 mV at input7707 (23.005, 877.172)
   drop/VDD  0.17317 % (at most 3), 2.08 mV at input7706 (21.09, 888.467)
   figures: power_mw=67.445

.. list-table::
   :header-rows: 1

   * - Feed
     - VDD drop
     - VSS drop
   * - every TopMetal1 stripe over its length (``flow_frozen_rtl``)
     - 0.17%
     - 0.08%
   * - crossings of 200 µm TopMetal2 straps (this run)
     - 0.173% (2.08 mV)
     - 0.089% (1.07 mV)

The worst points lie at the west edge, halfway up the die, between two straps.
The TopMetal1 stripes are 4 µm wide, so the drop along 100 µm of stripe
between two feed points is small against the drop in the via stacks and Metal1
rails, which is the same for both feeds. The figure is from the database of
``7b445fc`` and must be measured again on the final database; current density
was not judged.
