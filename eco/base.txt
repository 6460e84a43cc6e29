release 1.4
commit edcaf9ccddb2511d2f228b795965bad2ef184006
folder build/base
start_commit a84f9bad43976ed0292b165c59b792341c2e81c1
