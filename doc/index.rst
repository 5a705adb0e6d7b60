Remote atomic unit
==================

``rau`` stages the atomics that the warps of one SM send to other SMs' scratchpads in a 16-SM cluster,
and executes the atomics that arrive for its own SM's scratchpad.

.. toctree::
   :maxdepth: 2
   :glob:

   spec
   interface
   integration
   protocol_models
   design_review
   *
