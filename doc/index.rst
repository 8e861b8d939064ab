elorn-kpt
=========

elorn-kpt is the Kalman pulse-amplitude tracker of an X-ray spectroscopy
readout chip in IHP SG13G2. It filters every channel of a CdTe pixel front end
at 1.953 MS/s, detects pulses with 1/16-sample timing, and emits time-ordered
event records and energy spectra at 125 MHz. It is built from four instances
of one hardened partition and a top level. Each partition holds two lanes of
four channels, so the block serves 32 channels with 19 SRAMs. The RTL is sized
by the parameter ``LANES``, which accepts 1 to 3 lanes a partition. Release
2.0 holds one lane (16 channels, 11 SRAMs), and the three lanes that were
planned would serve 48 channels with 27 SRAMs.

.. toctree::
   :maxdepth: 2

   spec
   interface
   lane
   partition
   top
   floorplan
   two_lanes
   integration
   scan_chains
   design_review
