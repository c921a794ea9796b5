# SHA-256 of release 1.3's final engine DEF (build/engine/final/engine.def), layout E36,
# from the clean-checkout release build of commit d0c407d
f879c01089cc3bd2d9e888e3f66b3e4ff70934fd3c094294d80738a8b2ea0ded  engine.def
