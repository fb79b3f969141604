Sukkur-BDE
==========

Sukkur-BDE is the blind burst detector and parameter estimator of the MF-TDMA hub
demodulator, one flat block in IHP SG13G2 at 115 MHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   estimator
   verification
   integration
   design_review
