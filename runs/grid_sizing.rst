Power grid sizing
=================

The grid of ``flow/power_grid.tcl`` was sized by hand for the specification's static drop
of at most 3% per rail, which is 36 mV at 1.2 V. The figures below are estimates, since no
power run of the workload exists yet. They take a block power of 100 mW at 1.2 V, about
twice what 32,000 cells at 146 MHz are expected to draw, spread evenly over the 2.4 mm2
core, which is 35 mA/mm2 or 3.5e-8 A/um2. Resistances are the technology LEF's.

=====================================  =================================  ==============
Path                                   Model                              Drop
=====================================  =================================  ==============
Metal1 rail, 0.44 um, 0.307 ohm/um     fed at both ends every 100 um,     0.05 mV
                                       1.3e-7 A/um (two half rows)
Via stack Metal1 to TopMetal1          13 uA through about 30 ohm         0.4 mV
TopMetal1 strap, 4 um, 0.0053 ohm/um   3.5e-6 A/um, fed by the chip's     0.1 mV
                                       straps every 200 um
TopMetal1 strap, worst case            fed only at its north and south    3.4 mV
                                       ends, 1,220 um
SRAM Metal5 straps, 2 um, 0.052 ohm/um 10 mW a macro over three VDD       0.2 mV
                                       straps, fed every 100 um
=====================================  =================================  ==============

The sum stays under 4.2 mV, or 0.35%, even when the chip feeds each TopMetal1 strap only
at its ends. The straps are therefore set by routing room and by the SRAM pins rather than
by the drop:

- TopMetal1 straps 4 um wide at a 100 um pitch for each net take 8% of TopMetal1 and give
  the chip's TopMetal2 straps a landing at any pitch it chooses.
- Each SRAM gets its own Metal5 straps 2 um wide, 20 um apart, which puts at least one VDD
  strap across the VDD! pins (the lower 38.8 um of an R0 macro) and one across the
  VDDARRAY! pins (the upper 18.9 um), in either orientation, and VSS straps across VSS!.
- Metal5 straps over the standard cell rows were dropped. With them the grid generator
  could not join the Metal1 rails between the straps (PDN-0179), and the rails need no help
  at these currents.

Sign-off's IR check replaces these estimates once the workload's power is measured.
