33ecf7fe1ce1f46a2c739af2577be70172914e4c083a6ec972a9ac687c2ef399  build/flow/6_final.odb
b4f29ec12ae42603c4c248d3ba1f3d88a4ffb3536f1f5fd9e82689166eba0c7c  build/flow96/6_final.odb
