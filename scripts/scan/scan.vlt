`verilator_config

// The tile is built once for its twelve instances, which cuts the top build from ten
// minutes to three.
hier_block -module "harrier_tile"
