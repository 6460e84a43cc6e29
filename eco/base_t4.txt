release 1.5
commit 82e7ff624144305c1daef56fb6679e7d00836596
folder build/base-1.5
