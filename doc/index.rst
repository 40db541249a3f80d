Chubut-DDC
==========

Chubut-DDC is the four-lane digital downconverter of a coil-side MRI
receiver, built in IHP SG13G2 at a core clock of 146 MHz.

.. toctree::
   :maxdepth: 1

   specification
   interface
   datapath
   front_end
   filter_array
   registers
   integration
   design_review
