elorn-kpt
=========

elorn-kpt is the 48-channel Kalman pulse-amplitude tracker of an X-ray
spectroscopy readout chip in IHP SG13G2. It filters every channel of a CdTe
pixel front end at 1.953 MS/s, detects pulses with 1/16-sample timing, and
emits time-ordered event records and energy spectra at 125 MHz. It is built
from four instances of one hardened partition and a top level.

.. toctree::
   :maxdepth: 2

   spec
   interface
   lane
   lane_rebuild
   partition
   top
   floorplan
   integration
   scan_chains
   design_review
