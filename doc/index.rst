Nunki-SRF
=========

.. toctree::
   :maxdepth: 1

   specification
   interface
   model
   tile
   walk
   top
   floorplan_tile
   constraints_tile
   floorplan
   verification
   design_review
   checks
   integration
