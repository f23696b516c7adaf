70804de7d8b5fc10f70e1ecaad1bef7886f7db3f735c8c21b2a6c636c5e91e21  build/partition/final/ppc_partition.gds
