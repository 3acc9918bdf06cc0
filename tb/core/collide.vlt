`verilator_config
// ports of every block RAM, read by the testbench to count collisions per RAM
public_flat_rd -module "core_ram" -var "write_en"
public_flat_rd -module "core_ram" -var "read_en"
public_flat_rd -module "core_ram" -var "write_address"
public_flat_rd -module "core_ram" -var "read_address"
