# SHA-256 of the routed top of release 1.1, from make top-routed on a clean clone of e91975b
e1514eace34fe6632c876c28d175882de3949221a155e9df50f0a4eadb51b27d  build/top/final.def
5a2e479619739e7c1a0ffc8aa89188637d1484469d14e44347f7d76dd8371723  build/top/views/fdec.gds
