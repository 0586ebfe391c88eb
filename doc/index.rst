Cuyo-SCE
========

Cuyo-SCE is the Zstandard and LZ4 stream decompression engine of the storage
and network offload processor. It takes compressed blocks of up to 64 streams
on one 256-bit AXI4-Stream and returns the decompressed bytes on another,
decoding them in eight identical slices around a shared top. It is built in
ASAP7 for 850 MHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   slice_internal
   table_rebuild
   protocol_models
   model
   physical
   verification
   integration
   design_review
