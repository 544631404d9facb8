b0bd1c7e03561b5fde1d012a9ed6f159edeed1e885b3d810436e0fb9f61f2dd7  final.odb
2271d7dedfe6c4c099f68b9a23d467283657941641b1648d1df87fff05cd969f  final.def
6a378e62170e0b471ba1823a48d171122de262dda087950d6d2852963f300eec  final.v
