Radiometer back end
===================

Design documents of the digital back end of the four-receiver radiometer.

.. toctree::
   :maxdepth: 1

   specification
   interface
   physical_plan
   integration
   handoff
   reference_model
   verification
   design_review
   releases
