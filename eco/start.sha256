270c94ce362aabe24d12f23d38d4db9069374ab699f0cd20c6db4b24e8a35397  build/mapper_slice/6_final.def
