70804de7d8b5fc10f70e1ecaad1bef7886f7db3f735c8c21b2a6c636c5e91e21  build/partition/final/ppc_partition.gds
020ed6259f1c919eb11c2b414886de6c86887ff5ee9d6187ca93587eb72c9725  build/top/final/nazca_ppc.gds
