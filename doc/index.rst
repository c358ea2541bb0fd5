Sutlej-HBU
==========

Sutlej-HBU is the non-opaque hit batching and resume unit of a GPU ray-tracing core. It
holds rays while the any-hit shaders decide on their candidate hits, and resumes them
towards traversal with the verdict. It is one flat block in ASAP7 at 800 MHz.

.. toctree::
   :maxdepth: 2

   interface
   units
   specification
   protocol
   design_review
   integration
   flow
   backend
