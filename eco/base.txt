release 1.4
commit edcaf9ccddb2511d2f228b795965bad2ef184006
