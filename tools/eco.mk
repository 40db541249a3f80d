# Tool commands of the functional ECO
# gatesyn maps the ECO's new module on its own.

ECO_BLOCK_RUN = gatesyn tools/eco_block.tcl
