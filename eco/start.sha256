# SHA-256 of release 1.1's final engine DEF (build/engine/final/engine.def), from the
# clean-checkout release build of commit 41e25e7
07329c3d361c30107c5f008fed16a269d9ea59d1c9f76ac4480b671759880ec7  engine.def
