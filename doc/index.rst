Noyon-CFE
=========

Noyon-CFE is the digital block of a calorimeter front-end ASIC in IHP
SG13G2. It filters 24 ADC channels, orders their hits by time, clusters
them on the tower map and sends the clusters on a 32-bit uplink.

.. toctree::
   :maxdepth: 2

   specification
   interface
   ordering_model
   design_review
   integration
