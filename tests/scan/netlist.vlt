`verilator_config
hier_block -module "cgh_partition"
