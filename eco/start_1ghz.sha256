3bffd9a381c7c7a19b129faa9c816d9b484ef9670590d2866e773389ea12fff0  build/mapper_slice_1ghz/6_final.def
