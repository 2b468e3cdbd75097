# SHA-256 of the base routed databases, written by make base-sums
5daa14077b2d487304985f8294d9746af4d457ec39b29db1ee5999ac282203b1  build/flow/6_final.odb
681db8fdda81781137c2d80214e6f7d87949b980c82960a7bf929ca7253eaedd  build/flow96/6_final.odb
