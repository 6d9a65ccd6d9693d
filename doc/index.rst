Orangequit-SCPPM channel
========================

``scppm_channel`` is one receive channel of a deep-space optical ground receiver on IHP SG13G2.
It turns photon time tags into checked SCPPM frames at 115 MHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   architecture
   clocking
   floorplan_plan
   decoder
   slot_tracker
   datapath
   model
   flow
   verification
   equivalence
   rc_and_margins
   scan
   integration
   design_review
