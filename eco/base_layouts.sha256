# SHA-256 of the base routed databases, written by make base-sums
a706ec2de9d6aab56b17a88f247a11fdb8cdf432303f86bf48a9d25ca97ca4cc  build/flow/6_final.odb
4b949fca475a4fd4488e4741639c94914648741d13565d25dccf901a111e0d80  build/flow96/6_final.odb
