f6a4ba81fcedc3a9985bfac3725fd4afb3b70ecb4203f03e0772c7c7ce50f055  build/flow/final.def
4f5138d9500d3e326fd0f73b4e51bf14cc0c4938fb9bc70bee492f9bf5f8223d  build/flow_1250/final.def
