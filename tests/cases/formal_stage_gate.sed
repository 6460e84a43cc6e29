# file: vxu_retire.v
# The retirement register's tag gate opens only when the entry behind the staged one is written.
s/    .enable      (stage_ready),/    .enable      (next_ready),/
